# Top database with mirrored staging SRAMs

# Generator of an input for scripts/check_floorplan_top.tcl. It reads the
# routed top database named by SOURCE_ODB, mirrors the lower staging SRAM of
# each column top to bottom in its place (west R0 to MX, east MY to R180), as
# the 900 MHz grade places them, and writes the result to MIRRORED_ODB. The
# check must then pass with the grade's orientations and fail on the two
# lower SRAMs with the default ones.
foreach name {SOURCE_ODB MIRRORED_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the staging SRAMs and their columns
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend srams $inst }
}
if {[llength $srams] != 4} {
  puts "FAIL: the database has [llength $srams] staging SRAMs, not 4"
  exit 1
}
set centre_x 0
foreach inst $srams {
  set box [$inst getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 8.0}]
}
set columns [dict create west {} east {}]
foreach inst $srams {
  set box [$inst getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre_x ? "west" : "east"}] $inst
}

# mirror the lower SRAM of each column in place
set mirrored [dict create R0 MX MY R180]
foreach side {west east} {
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $side]]
  set lower [lindex $column 0]
  set orient [$lower getOrient]
  if {[llength $column] != 2 || ![dict exists $mirrored $orient]} {
    puts "FAIL: the $side column holds [llength $column] SRAMs, the lower one $orient"
    exit 1
  }
  set box [$lower getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set status [$lower getPlacementStatus]
  $lower setPlacementStatus PLACED
  $lower setOrient [dict get $mirrored $orient]
  $lower setLocation $x $y
  $lower setPlacementStatus $status
  set box [$lower getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    puts "FAIL: [$lower getName] moved while it was mirrored"
    exit 1
  }
  puts "mirrored [$lower getName] on the $side from $orient to [$lower getOrient] at\
    ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
}

write_db $::env(MIRRORED_ODB)
puts "wrote $::env(MIRRORED_ODB)"
