# Input buffers at the pins

# Every data input gets one buffer next to its pin, and the net between pin
# and buffer is kept from repair, so that hold buffers go in behind the
# buffer. Without it a scan input (which the stitch connects after the flow
# buffers the ports) drove a hold buffer 60 um inside the unit, and flat
# timing found 359 ps of slew there (top run 8).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set skipped $::env(PIN_BUFFER_SKIP)
set inserted 0
set moved 0

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $skipped} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue

  # use the port buffer of the flow, or put one in
  set buffer ""
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    set name [string map {[ _ ] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$name]
    set buffered [odb::dbNet_create $block pin_buffer_${name}_net]
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr inserted
  } else {
    incr moved
  }

  # place it on the pin; detailed placement moves it inside
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}
puts "Pin buffers: $inserted inserted, $moved moved to their pins"
