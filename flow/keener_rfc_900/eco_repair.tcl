# Routed database repair of the 900 MHz speed grade's top: larger clock
# buffers where clock sinks are slow, repeaters on the long wires of the
# worst setup paths, then the 800 MHz grade's repair
#
# In the grade's third build the routed top had -13.8 ps of setup at SS on
# extracted wires, on scan_in[14] to u_tree_3/scan_in[2]. The port sits on
# the die's bottom edge and the unit pin 229 um above it, and the path held
# one repeater on the way: the port drove 106 um of wire and the repeater
# 122 um, 217 ps from port to pin. The repair stage had no move for it,
# since the cells on the path were already large and timing repair does not
# split a routed wire. Here, before that repair, each wire of a setup path
# with less than ECO_REPEATER_SLACK ps (120 in mk/grade900.mk, since the
# stage times the tree units by their timing models, which read the units'
# scan outputs up to 69 ps better than flat timing) that runs further than
# ECO_REPEATER_DISTANCE um from its driver to the path's load is split by
# evenly spaced buffers, each driving only the path's load, and a wire that
# a tree unit output drives gets its first buffer at the unit's pin. The
# repair stage of the 800 MHz grade (flow/scripts/eco_repair.tcl) then runs
# unchanged and routes every net again.
set ::grade_repeater_distance $::env(ECO_REPEATER_DISTANCE)
set ::grade_repeater_slack $::env(ECO_REPEATER_SLACK)
set ::grade_repeater_cell $::env(ECO_REPEATER_CELL)

# location of a pin or port in um, from its name
proc grade_pin_location {name} {
  if {[string first "/" $name] >= 0} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    # the pin's own shape, moved with its instance
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0]} {
      return [list [expr {[lindex $xy 1] / 1000.0}] [expr {[lindex $xy 2] / 1000.0}]]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set bterm [sta::sta_to_db_port [get_ports $name]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# whether a pin name is a pin of a tree unit
proc grade_is_unit_pin {name} {
  if {[string first "/" $name] < 0} {
    return 0
  }
  return [expr {[[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] getName] eq "tree_unit"}]
}

# A point inside a hard macro is moved sideways out of it, to the nearer
# edge, so that the buffer is legalized beside the macro.
proc grade_outside_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0 - 2.0}]
    set x1 [expr {[$box xMax] / 1000.0 + 2.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

proc grade_insert_repeaters {} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::grade_repeater_slack]
  puts "eco: [llength $paths] setup paths under $::grade_repeater_slack ps"
  # Every wire of the paths is named first, since each new buffer makes the
  # timer drop the paths that it found: a wire runs from a cell output or an
  # input port to a cell input or an output port.
  set wires [dict create]
  foreach path $paths {
    set driver ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      set is_port [expr {[string first "/" $name] < 0}]
      set direction [get_property $pin direction]
      set drives [expr {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")}]
      if {$drives} {
        set driver $name
      } elseif {$driver ne ""} {
        dict set wires [list $driver $name] 1
        set driver ""
      }
    }
  }
  set count 0
  foreach wire [dict keys $wires] {
    lassign $wire from to
    lassign [grade_pin_location $from] x0 y0
    lassign [grade_pin_location $to] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    # A tree unit output is driven inside the unit by a BUFx2 (its scan
    # outputs' scan_out_buffer_*), which in run 900-3's flat timing took
    # 80.6 ps into the top's wire: its first repeater stands at the pin,
    # just outside the unit, unless the wire's load is within 10 um of it.
    set at_pin [expr {$length > 10.0 && [grade_is_unit_pin $from]}]
    if {$length <= $::grade_repeater_distance && !$at_pin} continue
    set repeaters [expr {max(int(ceil($length / $::grade_repeater_distance)) - 1, 0)}]
    set points {}
    for {set k 1} {$k <= $repeaters} {incr k} {
      lappend points [expr {double($k) / ($repeaters + 1)}]
    }
    if {$at_pin} {
      set points [linsert $points 0 0.0]
    }
    puts [format "eco: %s to %s, %.1f um: %d repeaters" $from $to $length [llength $points]]
    # from the load back to the driver, each new buffer drives the last; the
    # timer gives no net of a port, so a port's net comes from the database
    set load $to
    foreach fraction [lreverse $points] {
      lassign [grade_outside_macros [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}]] x y
      if {[string first "/" $load] >= 0} {
        set net [get_full_name [get_nets -of_objects [get_pins $load]]]
      } else {
        set net [[[sta::sta_to_db_port [get_ports $load]] getNet] getName]
      }
      incr count
      set buffer [format "eco_repeater_%d" $count]
      set inserted [insert_buffer -buffer_cell $::grade_repeater_cell -net $net -load_pins [list $load] \
        -location [list $x $y] -buffer_name $buffer -net_name "${buffer}_net"]
      set load "[get_full_name $inserted]/A"
    }
  }
  puts "eco: $count repeaters inserted"
}

# Clock sinks: the routed top of the third build failed the sign-off's
# clock slew limit at TT (62.3 ps against 60 ps, 7 register clock pins) on
# the leaf clkbuf_4_4_0_u_staging_copy.fill_clk, a BUFx8 driving 10
# registers behind the fill clock gate, whose sinks read 71.4 ps at SS. The
# flow's tree repair judges the slow corner's Liberty limit only. Here each
# clock buffer that drives a register or SRAM clock pin whose slew at SS
# exceeds ECO_CLOCK_SINK_SLEW ps is made one size larger, up to BUFx16f.
set ::grade_clock_sink_slew $::env(ECO_CLOCK_SINK_SLEW)
set ::grade_clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc grade_upsize_clock_leaves {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match sram_clkbuf_* $name]} continue
    set size [lsearch -exact $::grade_clock_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $::grade_clock_sizes] - 1} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      # only register and SRAM clock pins: not the next buffer of the tree,
      # a clock gate or a tree unit, which the limit does not cover
      set sink [[[$iterm getInst] getMaster] getName]
      if {![string match DFF* $sink] && ![string match SDF* $sink] && ![string match fakeram* $sink]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::grade_clock_sink_slew} continue
    set larger [lindex $::grade_clock_sizes [expr {$size + 1}]]
    puts [format "eco: %s drives clock sinks at %.1f ps: %s to %s" $name $worst \
      [[$inst getMaster] getName] $larger]
    replace_cell [get_cells $name] [lindex [get_lib_cells $larger] 0]
    incr count
  }
  puts "eco: $count clock buffers made larger"
}

# Unit input fan-out: in the grade's seventh build (release 1.4) two nets
# that each feed the input buffers of all four tree units, about 70 by
# 60 um, were driven by a BUFx2 and read 325 and 328 ps of slew at SS after
# the stage's last route, over the 320 ps limit. The repair judged them
# below its margin on the wires before that route. Each buffer smaller than
# BUFx4 that drives input buffers of two or more units is made a BUFx4 of
# its threshold voltage.
proc grade_upsize_unit_drivers {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match unit_input_buffer_* [[$iterm getInst] getName]]} {
        incr loads
      }
    }
    if {$loads < 2 || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx(\d+)[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> strength vt]} continue
    if {$strength >= 4} continue
    set larger BUFx4_ASAP7_75t_$vt
    puts "eco: [$driver getName] drives $loads unit input buffers: $master to $larger"
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $larger] 0]
    incr count
  }
  puts "eco: $count drivers of unit input buffers made larger"
}

# The repeaters go in at the start of the repair, once the routing is open
# for changes (global_route -start_incremental) and the wires are extracted.
rename repair_design grade_repair_design
proc repair_design {args} {
  grade_upsize_clock_leaves
  grade_upsize_unit_drivers
  grade_insert_repeaters
  rename ::repair_design ""
  rename ::grade_repair_design ::repair_design
  return [::repair_design {*}$args]
}
# The repair's incremental global route gets the global route stage's
# wrapper: a full route follows one that ends congested.
source [file join [file dirname [info script]] pre_global_route.tcl]

# The repair's last incremental route, which routes the nets that the
# repeaters cut, weighs each layer's resistance and puts the worst
# ECO_CRITICAL_NETS percent of the nets first. In the fourth build the
# scan output wires of the worst path ran 60 um on M3, about 40 ps a
# stage; without these two options flat timing read -2.63 ps at
# scan_out[13] after the stage, with them +20.80 ps (a scratch variant of
# the stage on the same routed database).
set ::grade_critical_nets $::env(ECO_CRITICAL_NETS)
rename ::global_route ::grade_eco_global_route
proc ::global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0} {
    lappend args -resistance_aware -critical_nets_percentage $::grade_critical_nets
    puts "eco: global_route $args"
  }
  return [::grade_eco_global_route {*}$args]
}
source [file join [file dirname [info script]] .. scripts eco_repair.tcl]
