# Pin placement of the 900 MHz speed grade's top: none
#
# Every signal pin was placed and fixed in the floorplan stage from release
# 1.0's outline-and-pins DEF (frozen_pins.tcl). The place stage's pin placer
# counts fixed pins against its edge constraints and stops with PPL-0111, so
# this hook, in place of release 1.x's constraints (flow/keener_rfc/io_pins.tcl),
# checks that every signal pin is still fixed, gives them release 1.0's
# status again, and makes the stage's place_pins call do nothing. The flow sources this file inside a
# procedure, so the replacement is given its global name.
set loose {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ne "FIRM"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "keep_pins: [llength $loose] signal pins are not fixed from the frozen DEF: [lrange $loose 0 9]"
}
# Back to PLACED, the status of release 1.0's pins: no later stage moves a pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  [lindex [$bterm getBPins] 0] setPlacementStatus PLACED
}
rename ::place_pins ""
proc ::place_pins {args} {
  puts "keep_pins: every signal pin is fixed at release 1.0's place; the pin placer is not run"
}
