# Function ECO on the routed 1.0 top

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set started [clock seconds]

# Load the routed 1.0 top
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc eco_report {label} {
  puts "eco: timing $label"
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set slack none
      foreach end [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
        set value [get_property $end slack]
        if {$slack eq "none" || $value < $slack} { set slack $value }
      }
      if {$slack ne "none"} { set slack [format %.1f $slack] }
      set tns [format %.1f [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $delay]]
      puts [format "eco:   %-5s %-5s worst slack %8s ps  tns %8s ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $tns]
      set ::eco_slack($label,$corner,$delay) $slack
    }
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
  set ::eco_slew($label) [sta::max_slew_violation_count]
  set ::eco_cap($label) [sta::max_capacitance_violation_count]
  puts "eco:   slew violations $::eco_slew($label), capacitance violations $::eco_cap($label)"
}

# A failure after the database is written removes it, so that make runs the
# stage again
proc eco_error {message} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
  utl::error FLW 950 "eco: $message"
}

# Report the start on its sign-off parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
}
eco_report before

# Record every signal net's pins and places
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_net_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [eco_net_pins $net]
  }
  return $snapshot
}
set start_pins [eco_net_snapshot]
set start_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "eco: start has [dict size $start_places] instances and [dict size $start_pins] signal nets"

# Extract the changed registers' cones from the new synthesis
set registers_file $::env(RESULTS_DIR)/eco_start_registers.txt
set handle [open $registers_file w]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    puts $handle [string map {\\ {}} [$inst getName]]
  }
}
close $handle
set cones $::env(RESULTS_DIR)/eco_cones.tcl
set lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
if {[catch {exec $::env(ECO_PYTHON) $::env(ECO_CONES) --netlist $::env(ECO_NETLIST) \
      --reference $::env(ECO_REFERENCE) --start $registers_file \
      --registers {*}$::env(ECO_REGISTERS) --lef {*}$lefs --liberty {*}$::env(LIB_FILES) \
      --prefix $prefix --out $cones 2>@1} output]} {
  foreach line [split $output \n] { puts $line }
  eco_error "cone extraction failed"
}
foreach line [split $output \n] { puts $line }
source $cones

# Open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Create the cone cells
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name netlist_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { eco_error "no master $master_name for $netlist_name" }
  if {[$block findInst $name] ne "NULL"} { eco_error "instance $name exists in the start database" }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
puts "eco: created [llength $new_insts] cone cells"

# Create each new register as the scan flop of its drive and threshold voltage
set new_registers {}
set changed_registers {}
foreach register $eco_registers {
  lassign $register name master_name state clock gates
  if {$gates ne ""} { eco_error "$name is behind clock gates $gates, which the ECO does not handle" }
  if {$state eq "existing"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { eco_error "register $name is not in the start database" }
    lappend changed_registers $inst
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    eco_error "$name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {[$block findInst $name] ne "NULL"} { eco_error "register $name exists in the start database" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_registers [list $inst $clock]
  lappend new_insts $inst
  puts "eco: added register $name as [$master getName]"
}

# Map the cone boundaries and connect
proc eco_boundary_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        if {[dict exists $::start_pins $name]} { eco_error "net $name exists in the start database" }
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { eco_error "boundary register $name is not in the start database" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { eco_error "boundary register $name has no $pin net" }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { eco_error "boundary macro $name is not in the start database" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_error "boundary pin $name/$pin has no net" }
      return [$iterm getNet]
    }
    port {
      return [eco_port_net [lindex $args 0]]
    }
    driver {
      return [eco_port_driver_net [lindex $args 0]]
    }
  }
  eco_error "unknown boundary kind $kind"
}

# Take over the net that the start's logic drives into an output port, behind
# the port's buffers. The old driver moves to a net of its own with no load,
# so that the sweep removes it and whatever only it reads.
proc eco_port_driver_net {name} {
  if {[dict exists $::port_drivers $name]} {
    return [dict get $::port_drivers $name]
  }
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} { eco_error "output port $name is not in the start database" }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { eco_error "output port $name has no driver" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  if {[regexp {^(SDF|DFF|ICG|BUF|HB)} [[$inst getMaster] getName]]} {
    eco_error "output port $name is driven by [$inst getName] ([[$inst getMaster] getName]), not by logic"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads + [llength [$net getBTerms]] != 1} {
    eco_error "the net [$net getName] that [$inst getName] drives into $name has other loads"
  }
  $driver disconnect
  set unused [odb::dbNet_create $block "$::prefix\_unused_[dict size $::port_drivers]"]
  $driver connect $unused
  lappend ::old_d_nets $unused
  dict set ::port_drivers $name $net
  puts "eco: output $name takes over [$net getName] from [$inst getName]"
  return $net
}

# Take an input port's buffer output where the flow buffered the port. An
# unbuffered port gets a buffer of its own beside the pin, so that hold
# buffers for its new loads stay off the port net.
proc eco_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { eco_error "boundary port $name is not in the start database" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      puts "eco: port $name joins at the output of its buffer [$inst getName]"
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[dict exists $::port_buffers $name]} {
    return [dict get $::port_buffers $name]
  }
  set buffer_name "$::prefix\_input_[dict size $::port_buffers]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "$::prefix\_input_net_[dict size $::port_buffers]"]
  [$buffer findITerm Y] connect $output
  lappend ::new_insts $buffer
  dict set ::port_buffers $name $output
  puts "eco: port $name has no buffer and [llength $loads] loads; added $buffer_name beside its pin"
  return $output
}

set port_buffers {}
set port_drivers {}
set old_d_nets {}
set boundaries 0
foreach connection $eco_connections {
  lassign $connection inst_name pin kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { eco_error "instance $inst_name not found" }
  set net [eco_boundary_net $kind {*}[lrange $connection 3 end]]
  if {$kind ne "net"} { incr boundaries }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_error "$inst_name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    lappend old_d_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}
puts "eco: [llength $eco_connections] connections made, $boundaries to boundary nets, all boundary names found"

# Remove the logic that drives nothing any more
proc eco_sweep {nets} {
  set removed {}
  set destroyed {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    # A net can be queued by several removed cells, so skip one already gone
    if {[dict exists $destroyed $net]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set used 1 } }
        }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      lappend removed "[$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict set destroyed $net 1
      odb::dbNet_destroy $net
    }
  }
  return $removed
}
set removed [eco_sweep $old_d_nets]
puts "eco: removed [llength $removed] cells that drive nothing"
foreach name $removed { puts "eco:   removed $name" }

# Place each new cell at the mean of the pins it joins, fixed ones first
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed_points {}
set all_points {}
foreach inst $new_insts {
  set anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} { lappend anchors $other_inst }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend anchors [list $x $y] }
    }
  }
  dict set anchors_of $inst $anchors
}
set new_set {}
foreach inst $new_insts { dict set new_set $inst 1 }
foreach inst $new_insts {
  foreach anchor [dict get $anchors_of $inst] {
    if {[llength $anchor] == 2} {
      lappend all_points $anchor
    } elseif {![dict exists $new_set $anchor]} {
      lappend all_points [eco_center $anchor]
    }
  }
}
if {![llength $all_points]} { eco_error "the new cells join no placed object" }
set sum_x 0
set sum_y 0
foreach point $all_points { lassign $point x y; set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
foreach inst $new_insts {
  set position($inst) [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach anchor [dict get $anchors_of $inst] {
      if {[llength $anchor] == 2} {
        lappend points $anchor
      } elseif {[dict exists $new_set $anchor]} {
        lappend points $position($anchor)
      } else {
        lappend points [eco_center $anchor]
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    set position($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_insts {
  lassign $position($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every start cell locked
proc eco_legalize {} {
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $::new_set $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst old} $status { $inst setPlacementStatus $old }
  check_placement -verbose
}
eco_legalize
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %-45s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Trace clock nets back to their ports; a gate on the way marks the net gated
proc eco_clock_of {net} {
  if {[info exists ::clock_of($net)]} { return $::clock_of($net) }
  set result {}
  set current $net
  set gated 0
  for {set depth 0} {$depth < 32 && $current ne "NULL"} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms]} { set result [list [[lindex $bterms 0] getName] $gated]; break }
    set driver ""
    foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set current [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set current [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::clock_of($net) $result
  return $result
}

# Trace a chain from scan_in through SI pins to scan_out
proc eco_trace_chain {index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { eco_error "chain $index has no scan_in or scan_out port" }
  set end_net [$scan_out getNet]
  set flops {}
  set net [$scan_in getNet]
  for {set step 0} {$step < 5000} {incr step} {
    set frontier [list $net]
    set seen {}
    set sinks {}
    set ends 0
    while {[llength $frontier]} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      if {$current eq $end_net} { incr ends }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          lappend sinks $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend frontier $output }
        }
      }
    }
    if {[llength $sinks] > 1 || ([llength $sinks] && $ends)} {
      eco_error "chain $index forks after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in"}]"
    }
    if {$ends} { return $flops }
    if {![llength $sinks]} {
      eco_error "chain $index ends after [llength $flops] flops without reaching scan_out\[$index\]"
    }
    set flop [lindex $sinks 0]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { eco_error "chain flop [$flop getName] has no QN net" }
  }
  eco_error "chain $index does not end"
}

set chains {}
set chain_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set flops [eco_trace_chain $index]
  dict set chains $index [list $clock [llength $flops]]
  foreach flop $flops { dict set chain_of $flop [list $index $clock] }
  puts "eco: chain $index on $clock traced, [llength $flops] flops"
}

# Clock each new register from its nearest ungated register of the same clock
foreach item $new_registers {
  lassign $item inst clock
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {$other eq $inst || [dict exists $new_set $other]} continue
    if {![string match SDF* [[$other getMaster] getName]]} continue
    set clock_net [[$other findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [eco_clock_of $clock_net] ne [list $clock 0]} continue
    lassign [eco_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $other; set best_distance $distance }
  }
  if {$best eq ""} { eco_error "no ungated $clock register for [$inst getName]" }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  puts [format "eco: clock of %s from %s (%s, %.1f um away)" [$inst getName] [$clock_net getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Stitch each new register into the nearest chain flop's chain, just ahead of it
foreach item $new_registers {
  lassign $item inst clock
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  dict for {flop entry} $chain_of {
    lassign $entry index flop_clock
    if {$flop_clock ne $clock || [dict exists $new_set $flop]} continue
    lassign [eco_center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $flop; set best_distance $distance }
  }
  if {$best eq ""} { eco_error "no chain of $clock for [$inst getName]" }
  set index [lindex [dict get $chain_of $best] 0]
  set scan_input [$best findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $previous
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set chain_of $inst [list $index $clock]
  dict set inserted $inst $index
  puts [format "eco: chain %s (%s) takes %s ahead of %s, %.1f um away" $index $clock [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Check every chain again, each new register on the chain chosen
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  set flops [eco_trace_chain $index]
  set expected [lindex [dict get $chains $index] 1]
  foreach item $new_registers {
    set inst [lindex $item 0]
    if {[dict get $inserted $inst] != $index} continue
    incr expected
    if {[lsearch -exact $flops $inst] < 0} { eco_error "[$inst getName] is not on chain $index" }
  }
  if {[llength $flops] != $expected} { eco_error "chain $index has [llength $flops] flops, $expected expected" }
}
foreach item $new_registers {
  set inst [lindex $item 0]
  foreach pin {CLK D SE SI QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { eco_error "[$inst getName]/$pin is not connected" }
  }
}
puts "eco: every new register is on a chain of its own clock"

# Buffer hold at the new endpoints until the margin is met at every corner
proc eco_hold_pins {} {
  set pins {}
  foreach item $::new_registers {
    set inst [lindex $item 0]
    lappend pins [list $inst D] [list $inst SI]
  }
  foreach inst $::changed_registers { lappend pins [list $inst D] }
  foreach inst [dict keys $::inserted] {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins [list [$iterm getInst] SI]
      }
    }
  }
  return $pins
}
proc eco_hold_slack {pin} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -to $pin -path_delay min -scenes $corner]
    if {![llength $ends]} continue
    set slack [get_property [lindex $ends 0] slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set hold_buffers 0
proc eco_repair_hold {} {
  set block [ord::get_db_block]
  set added {}
  foreach item [eco_hold_pins] {
    lassign $item inst pin_name
    set pin [get_pins "[$inst getName]/$pin_name"]
    for {set round 0} {$round < 8} {incr round} {
      set slack [eco_hold_slack $pin]
      if {$slack eq "" || $slack >= $::hold_margin} break
      lassign [eco_center $inst] x y
      set name "$::prefix\_hold_$::hold_buffers"
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name "$::prefix\_hold_net_$::hold_buffers"
      incr ::hold_buffers
      set buffer ""
      foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
        eco_error "insert_buffer made no buffer at [$inst getName]/$pin_name"
      }
      set name [$buffer getName]
      lappend ::new_insts $buffer
      dict set ::new_set $buffer 1
      lappend added $name
      puts [format "eco: hold slack %.1f ps at %s/%s, added %s" $slack [$inst getName] $pin_name $name]
    }
    set slack [eco_hold_slack $pin]
    if {$slack ne "" && $slack < $::hold_margin} {
      eco_error [format "hold at %s/%s is still %.1f ps after eight buffers" [$inst getName] $pin_name $slack]
    }
    if {$slack ne ""} {
      puts [format "eco: hold slack %.1f ps at %s/%s" $slack [$inst getName] $pin_name]
    }
  }
  if {[llength $added]} { eco_legalize }
  return $added
}
estimate_parasitics -placement
eco_repair_hold

# Find the nets whose pins changed or moved
proc eco_changed_nets {reference} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Check that no start cell moved or changed
proc eco_check_start_cells {} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name place} $::start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
      puts "eco:   start cell $name moved or changed"
      incr moved
    }
  }
  if {$moved} { eco_error "$moved start cells moved or changed" }
}
eco_check_start_cells

# Route the changed nets only
proc eco_route {label reference} {
  set nets [eco_changed_nets $reference]
  puts "eco: $label: rerouting [llength $nets] nets"
  foreach net $nets {
    puts "eco:   reroute [$net getName]"
  }
  global_route -end_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_rlast_route_drc.rpt -droute_end_iter 64 -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
  set unrouted {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} { eco_error "unrouted nets: [lrange $unrouted 0 20]" }
}
eco_route "first route" $start_pins

# Fill the rows again and tie every new cell to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_check_start_cells

# Hand the result to the finishing stage before any extraction, since
# extract_parasitics drops the router's patches from the wires of every net
# (the first run of this stage extracted before writing, and its database
# then failed the sign-off routing check on minimum area and its GDS missed
# five short wires)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_rlast_end.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_rlast_end.spef
}
eco_report after
# Hold at the new endpoints on the extracted wires: the repair before routing
# kept the stage's margin; a miss here stops the stage, since the database
# is written
foreach item [eco_hold_pins] {
  lassign $item inst pin_name
  set slack [eco_hold_slack [get_pins "[$inst getName]/$pin_name"]]
  if {$slack eq ""} continue
  puts [format "eco: routed hold slack %.1f ps at %s/%s" $slack [$inst getName] $pin_name]
  if {$slack < 0} {
    eco_error [format "hold at %s/%s is %.1f ps on the routed wires" [$inst getName] $pin_name $slack]
  }
}
puts "eco: worst paths through the new logic"
set new_pins [get_pins -of_objects [get_cells "$prefix\_*"]]
foreach corner $::env(CORNERS) {
  report_checks -through $new_pins -path_delay max -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout}
  report_checks -through $new_pins -path_delay min -scenes $corner -format full_clock_expanded
}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set slack $::eco_slack(after,$corner,$delay)
    if {$slack ne "none" && $slack < 0} {
      eco_error "$corner [expr {$delay eq "max" ? "setup" : "hold"}] slack is $slack ps after the ECO"
    }
  }
}
if {$eco_slew(after) > $eco_slew(before) || $eco_cap(after) > $eco_cap(before)} {
  eco_error "the ECO adds slew or capacitance violations"
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [expr {[clock seconds] - $started}] s"
