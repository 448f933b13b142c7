# Supply straps as built

proc progress {message} {
  puts "strap_table: $message"
  flush stdout
}

proc stop {message} {
  progress "ERROR $message"
  exit 1
}

# Read the final database
foreach name {STRAP_ODB STRAP_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(STRAP_ODB)]} {
  stop "no database at $::env(STRAP_ODB)"
}
read_db $::env(STRAP_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

# Find the hard macros
# pdngen cuts the core grid around a macro and lays the macro's own grid over
# it, reaching into the macro's halo (at most 1 um in the power grid scripts).
# A box is tagged with the macro that holds it whole, within that margin.
set margin [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend macros [list [[$inst getMaster] getName] [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
  }
}
progress "[llength $macros] macros in [$block getName]"

proc holder {box} {
  foreach macro $::macros {
    lassign $macro master x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return $master
    }
  }
  return core
}

# Write every supply box that is not a via
set table [open $::env(STRAP_TABLE) w]
puts $table "# written by scripts/strap_table.tcl from [file tail $::env(STRAP_ODB)]"
puts $table "# block [$block getName] die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $table "net,layer,shape,over,x0,y0,x1,y1"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    close $table
    stop "no net $net_name in [$block getName]"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $table [join [list $net_name [[$box getTechLayer] getName] [string tolower [$box getWireShapeType]] \
        [holder $box] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
      incr count
    }
  }
  if {$count == 0} {
    close $table
    stop "$net_name has no special wires"
  }
  progress "$net_name: $count boxes"
}
close $table
progress "wrote $::env(STRAP_TABLE)"
