# Pins of the 900 MHz speed grade's top: release 1.0's places, read from the
# outline-and-pins DEF that the grade's sign-off holds them against
#
# Release 1.x's pins were placed by the flow's pin placer from its own cell
# placement, within the edges that flow/keener_rfc/io_pins.tcl allows. The
# grade's first routed top, placed the same way, had 300 of its 371 signal
# pins elsewhere than release 1.0's (the sign-off's frozen check: pins and
# pin order changed), since its cell placement differs. Here every signal
# pin gets the layer and the rectangle that signoff/frozen/keener_rfc_outline.def
# gives it, before any cell is placed. The flow sources this file as its
# FOOTPRINT_TCL, in the floorplan stage. The place stage's pin placer still
# runs (the flow clears FOOTPRINT_TCL from that stage's settings), and moves
# no pin that is fixed.
#
# A pin of the design that the DEF does not place, a pin that the DEF names
# and the design lacks, or a line of the DEF's PINS section that is not
# understood stops the stage.
set def_path $::env(GRADE_PIN_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set handle [open $def_path]
set lines [split [read $handle] "\n"]
close $handle

set def_units ""
set in_pins 0
set pins [dict create]
set name ""
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> value]} {
    set def_units $value
    continue
  }
  if {[regexp {^PINS [0-9]+ ;$} $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} continue
  if {$line eq "END PINS"} break
  if {[regexp {^- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
    # supply pins are the power grid's, not the pin placer's
    set name [expr {[string first "+ SPECIAL" $rest] >= 0 ? "" : $pin}]
    continue
  }
  if {$name eq ""} continue
  if {$line eq "+ PORT"} continue
  if {[regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} $line \
        -> layer x0 y0 x1 y1]} {
    dict set pins $name layer $layer
    dict set pins $name rect [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^\+ PLACED \( (-?[0-9]+) (-?[0-9]+) \) N ;$} $line -> x y]} {
    dict set pins $name at [list $x $y]
    set name ""
    continue
  }
  error "frozen_pins: line not understood in $def_path PINS: $line"
}
if {$def_units eq ""} {
  error "frozen_pins: no UNITS DISTANCE MICRONS in $def_path"
}
if {[dict size $pins] == 0} {
  error "frozen_pins: no signal pin in $def_path"
}

set placed 0
dict for {pin fields} $pins {
  foreach field {layer rect at} {
    if {![dict exists $fields $field]} {
      error "frozen_pins: pin $pin has no $field in $def_path"
    }
  }
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "frozen_pins: $def_path places $pin, which the design does not have"
  }
  set layer [$tech findLayer [dict get $fields layer]]
  if {$layer eq "NULL"} {
    error "frozen_pins: pin $pin is on layer [dict get $fields layer], which the technology does not have"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign [dict get $fields at] x y
  set box {}
  foreach {dx dy} [dict get $fields rect] {
    lappend box [expr {round(($x + $dx) * double($dbu) / $def_units)}] \
      [expr {round(($y + $dy) * double($dbu) / $def_units)}]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  # fixed (FIRM, written to DEF as FIXED), so that the place stage's pin placer leaves it where it is
  $bpin setPlacementStatus FIRM
  incr placed
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "frozen_pins: [llength $missing] pins of the design are not in $def_path: [lrange $missing 0 9]"
}
puts "frozen_pins: placed $placed signal pins from $def_path"
