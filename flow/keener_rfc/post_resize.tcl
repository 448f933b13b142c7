# Unit input buffers and setup repair after placement

# Drive every tree unit input from a BUFx4 next to the unit's pin, the
# driver that the unit's port budget assumes, and keep repair off the net
# behind it, so that no hold buffer or longer wire comes between them. The
# buffer itself stays open to repair, which stops on a net whose load is
# kept (RSZ-3006).
# Nets that several units share get one buffer for each unit. With one
# BUFx2 only on the shared nets, flat timing found 359 ps of slew at SS
# inside u_tree_3 (top run 8).
set unit_nets {}
foreach pin [get_pins -quiet u_tree_*/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  if {[[sta::sta_to_db_pin $pin] getSigType] in {POWER GROUND}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $net full_name] eq ""} continue
  dict lappend unit_nets [get_full_name $net] $pin
}
set die [[ord::get_db_block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set step [ord::microns_to_dbu 3.0]
set inserted 0
dict for {name pins} $unit_nets {
  # skip constants
  set driver [[sta::sta_to_db_net [get_nets $name]] getFirstOutput]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue

  set units {}
  foreach pin $pins { dict lappend units [get_full_name [get_cells -of_objects $pin]] $pin }
  dict for {unit unit_pins} $units {
    lassign [[sta::sta_to_db_pin [lindex $unit_pins 0]] getAvgXY] found x y
    set x [expr {$x < $centre_x ? $x + $step : $x - $step}]
    incr inserted
    insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_R -load_pins $unit_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name unit_input_buffer_$inserted -net_name unit_input_$inserted
    # insert_buffer appends a number to the names, so find the new net by its loads
    set unit_net [sta::sta_to_db_net [get_nets -of_objects [lindex $unit_pins 0]]]
    set buffer [[$unit_net getFirstOutput] getInst]
    if {![string match unit_input_buffer_* [$buffer getName]]} {
      utl::error FLW 961 "No unit input buffer on [$unit_net getName]"
    }
    $unit_net setDoNotTouch 1
  }
}
puts "Unit input buffers: $inserted"

# Repair the nets that now drive the buffers
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Only setup is repaired here. Hold waits for the clock tree, which drives
# each tree unit's clock pin early by the unit's own insertion delay.
repair_timing_helper -setup
report_worst_slack -max
report_tns -max
