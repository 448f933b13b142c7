# SRAM clocks on the register tree, then repair with the built tree, 900 MHz
# speed grade

# The 800 MHz grade's hook gives each staging SRAM's clock pin a BUFx4 of its
# own, driven from the nearest buffer of the ungated tree, which is a leaf.
# The SRAM's clock then arrives a buffer and a wire after the leaf's
# registers: 89 ps after the capture register of the paths that the SRAMs
# launch into the issue's word marks (top run 8, read select path). Here each
# SRAM's BUFx4 is driven from the net above that leaf instead, so that it
# takes the leaf's place in the tree. Setup and hold are repaired after the
# change, once: the 800 MHz grade's hook runs with its repair left out.
rename repair_timing_helper grade_repair_timing_helper
proc repair_timing_helper {args} {
  puts "SRAM clocks are moved up the tree before repair"
}
source [file join [file dirname [info script]] .. scripts post_cts.tcl]
rename repair_timing_helper ""
rename grade_repair_timing_helper repair_timing_helper

# Move only SRAMs that hang on a leaf; one on an inner buffer is early already.
set block [ord::get_db_block]
set levels_up $::env(SRAM_CLOCK_LEVELS_UP)
foreach inst [$block getInsts] {
  if {![string match sram_clkbuf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  set level 0
  while {$level < $levels_up} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} break
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr level
  }
  puts "[$inst getName] driven from [[$input getNet] getName], $level levels above the leaf"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
