# Constraint, placement and supply checks of a placed level

# Run through the ORFS run target, which gives the flow's variables, with
# CHECK_ODB and CHECK_SDC naming the database and the committed SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

set passed 0
set failed 0
proc verdict {name ok detail} {
  upvar #0 passed passed failed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {$ok} { incr passed } else { incr failed }
}

# Read the SDC with every warning counted, so that a name that matches
# nothing fails here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
set sdc_warnings [regexp -all {\[(WARNING|ERROR)} $sdc_messages]
verdict "sdc" [expr {$sdc_warnings == 0}] "$sdc_warnings warnings while reading $::env(CHECK_SDC)"

# check the timing setup
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
verdict "timing setup" [expr {$setup_report eq ""}] \
  [expr {$setup_report eq "" ? "no unconstrained endpoint, unclocked register or loop" : $setup_report}]

# check the placement, macros included
set block [ord::get_db_block]
set core [$block getCoreArea]
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict "macros" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "not fixed inside the core: [join $outside {, }]" : "fixed inside the core"}]
set placement_errors [catch {check_placement -verbose} message]
verdict "placement" [expr {!$placement_errors}] \
  [expr {$placement_errors ? $message : "check_placement is clean"}]

# check that every supply pin reaches the grid
foreach net {VDD VSS} {
  set grid_errors [catch {check_power_grid -net $net} message]
  verdict "grid $net" [expr {!$grid_errors}] \
    [expr {$grid_errors ? $message : "every instance reaches the grid"}]
}

# check the input buffers at the pins
# A level that buffers its pins names the unbuffered ones in PIN_BUFFER_SKIP.
if {[info exists ::env(PIN_BUFFER_SKIP)]} {
  set reach [ord::microns_to_dbu 10.0]
  set misplaced {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::env(PIN_BUFFER_SKIP)} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    incr checked
    set loads [$net getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      lappend misplaced "[$bterm getName] (no single buffer)"
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance > $reach} {
      lappend misplaced [format "%s (%.1f um)" [$bterm getName] [ord::dbu_to_microns $distance]]
    } elseif {![$net isDoNotTouch]} {
      lappend misplaced "[$bterm getName] (net not kept from repair)"
    }
  }
  verdict "pin buffers" [expr {$checked > 0 && [llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $checked inputs: [join [lrange $misplaced 0 9] {, }]" \
      : "$checked inputs each drive one buffer within 10 um of the pin"}]
}

puts "placed checks: $passed passed, $failed failed"
if {$failed} { exit 1 }
