# Bad inputs of the grade's pin hooks (flow/keener_rfc_900/frozen_pins.tcl
# and keep_pins.tcl), on the grade top's floorplan database:
#   1. a DEF without the pin scan_in[14] must stop frozen_pins.tcl;
#   2. the full DEF must place every signal pin;
#   3. one pin made PLACED again must stop keep_pins.tcl.
# Exit code 0 only when all three behave so.
set hooks [file normalize [file join [file dirname [info script]] .. .. flow keener_rfc_900]]
read_db $::env(PINS_ODB)
set failures 0

set handle [open $::env(PINS_DEF)]
set text [read $handle]
close $handle
set cut [regsub {\n    - scan_in\[14\] \+ NET [^;]*;} $text "" short]
if {$cut != 1} { puts "FAIL: could not cut scan_in\[14\] from the DEF"; exit 1 }
set short_def $::env(PINS_WORK)/without_scan_in_14.def
set handle [open $short_def w]
puts -nonewline $handle $short
close $handle

set ::env(GRADE_PIN_DEF) $short_def
if {[catch {source $hooks/frozen_pins.tcl} message]} {
  puts "caught: $message"
  if {![string match "*pins of the design are not in*scan_in\\\[14\\\]*" $message]} { incr failures }
} else {
  puts "FAIL: frozen_pins.tcl accepted a DEF without scan_in\[14\]"; incr failures
}

set ::env(GRADE_PIN_DEF) $::env(PINS_DEF)
if {[catch {source $hooks/frozen_pins.tcl} message]} {
  puts "FAIL: frozen_pins.tcl stopped on the full DEF: $message"; incr failures
}

set bterm [[ord::get_db_block] findBTerm {scan_in[14]}]
[lindex [$bterm getBPins] 0] setPlacementStatus PLACED
if {[catch {source $hooks/keep_pins.tcl} message]} {
  puts "caught: $message"
  if {![string match "*1 signal pins are not fixed*scan_in\\\[14\\\]*" $message]} { incr failures }
} else {
  puts "FAIL: keep_pins.tcl accepted a pin that is not fixed"; incr failures
}
if {$failures > 0} { puts "FAIL: $failures cases"; exit 1 }
puts "PASS: frozen_pins.tcl and keep_pins.tcl stop on both bad inputs"
