# Static IR-drop map of one level

proc fail {message} {
  puts "ir_map: error: $message"
  exit 1
}

set out_dir $::env(IR_MAP_OUT)
set scale $::env(IR_MAP_SCALE)

# typical corner views
puts "ir_map: reading [llength $::env(IR_MAP_LIBS)] Liberty files"
suppress_message STA 1212
foreach lib $::env(IR_MAP_LIBS) {
  read_liberty $lib
}

# routed database
puts "ir_map: reading $::env(IR_MAP_ODB)"
read_db $::env(IR_MAP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Check that every cell with signal pins has a Liberty view. The database
# carries the LEF masters, a hardened block's too, but a cell without a view
# draws no current and would hide its drop.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unlinked {}
dict for {master_name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins > 0 && [sta::find_liberty_cell $master_name] eq "NULL"} {
    lappend unlinked $master_name
  }
}
if {[llength $unlinked] > 0} {
  fail "no Liberty view for [join $unlinked {, }]"
}

# die and macro outlines for the maps
set layout [open [file join $out_dir layout.csv] w]
puts $layout "Kind,Name,X0,Y0,X1,Y1"
set die [$block getDieArea]
puts $layout [format "die,%s,%.4f,%.4f,%.4f,%.4f" [$block getName] \
  [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout [format "macro,%s,%.4f,%.4f,%.4f,%.4f" [$inst getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
close $layout

# supply sources
# A rail with a source file is fed at its bumps. Every point must lie on one
# of the rail's wires, because psm takes the nearest node without a warning
# otherwise. A rail without one is fed at all its block pins, which must
# then be on one layer.
set analysis_options {}
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail"
  }
  set vsrc [file join $out_dir $rail.vsrc]
  if {[file exists $vsrc]} {
    set layer [[ord::get_db_tech] findLayer $::env(IR_MAP_SOURCE_LAYER)]
    set wires {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set source_file [open $vsrc]
    set points [split [string trim [read $source_file]] "\n"]
    close $source_file
    foreach point $points {
      lassign [split $point ,] x y
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set on_wire 0
      foreach wire $wires {
        lassign $wire x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set on_wire 1
          break
        }
      }
      if {!$on_wire} {
        fail "source point ($x, $y) of $rail is on no $::env(IR_MAP_SOURCE_LAYER) wire of $rail"
      }
    }
    puts "ir_map: $rail fed at [llength $points] points on $::env(IR_MAP_SOURCE_LAYER)"
    dict set analysis_options $rail [list -vsrc $vsrc]
  } else {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[dict size $pin_layers] == 0} {
      fail "$rail has no block pins and no source file"
    }
    if {[dict size $pin_layers] > 1} {
      fail "$rail has pins on [join [dict keys $pin_layers] {, }]"
    }
    puts "ir_map: $rail fed at its [dict values $pin_layers] block pins on [dict keys $pin_layers]"
    dict set analysis_options $rail {}
  }
}

# parasitics and functional constraints
puts "ir_map: reading $::env(IR_MAP_SPEF)"
read_spef $::env(IR_MAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(IR_MAP_SDC)
set_propagated_clock [all_clocks]

# Check the core clock against the level's limits, since the clock's share of
# the power, and so the activity that the search below settles on, follows it.
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
  fail "$::env(IR_MAP_SDC) defines no clock core_clk"
}
set period_ps [expr {[sta::time_ui_sta [get_property $core_clock period]] * 1e12}]
puts [format "ir_map: core_clk period %.3f ps in %s" $period_ps $::env(IR_MAP_SDC)]
if {abs($period_ps - $::env(IR_MAP_PERIOD_NS) * 1e3) > 1e-3} {
  fail [format "core_clk period %.3f ps in the constraints, %.3f ps in the level's limits" \
    $period_ps [expr {$::env(IR_MAP_PERIOD_NS) * 1e3}]]
}

# Give M8 and M9 the resistance of the extraction rules, as the flow does.
# The platform leaves them at zero, and psm then stops with PSM-0021.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source $::env(IR_MAP_LAYER_RC)

# supply voltages
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_MAP_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0

# Set the global activity before any power is computed. OpenSTA keeps the
# activities of an earlier propagation on the gated clocks, so a power query
# ahead of this line would change the result. With it, every clock runs every
# cycle, gated or not.
set_power_activity -global -activity 0

# Give each copy of a hardened block its own run's workload power, scaled,
# because its Liberty view carries none. Every other macro must draw power
# from its Liberty view.
set block_power [dict create {*}$::env(IR_MAP_BLOCK_MW)]
set copies {}
set blocks_mw 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set liberty_power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  if {[dict exists $block_power $master_name]} {
    if {$liberty_power > 0} {
      fail "[$inst getName] ($master_name) has power in its Liberty view already"
    }
    set instance_mw [expr {$scale * [dict get $block_power $master_name]}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$instance_mw * 1e-3}]
    set blocks_mw [expr {$blocks_mw + $instance_mw}]
    dict incr copies $master_name
  } elseif {$liberty_power == 0} {
    fail "[$inst getName] ($master_name) has no power in its Liberty view and no workload power given"
  }
}
dict for {master_name block_mw} $block_power {
  if {![dict exists $copies $master_name]} {
    fail "no instance of $master_name in the database"
  }
  puts [format "ir_map: %d copies of %s at %.3f mW each" [dict get $copies $master_name] $master_name \
    [expr {$scale * $block_mw}]]
}

# activity search
# Bisect the global activity until report_power's total, with the blocks,
# is the scaled workload power. Clock nets keep their own activity.
set target_mw [expr {$scale * $::env(IR_MAP_WORKLOAD_MW)}]
set own_target_mw [expr {$target_mw - $blocks_mw}]
proc own_power_mw {activity} {
  set_power_activity -global -activity $activity
  return [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
}
puts [format "ir_map: target %.3f mW (%.2f x %.3f mW), %.3f mW of it in this level's own cells" \
  $target_mw $scale $::env(IR_MAP_WORKLOAD_MW) $own_target_mw]
set low 0.0
set low_mw [own_power_mw $low]
if {$low_mw > $own_target_mw} {
  fail [format "%.3f mW at zero activity, above the target" $low_mw]
}
set high 1.0
while {[own_power_mw $high] < $own_target_mw} {
  set high [expr {2 * $high}]
  if {$high > 64} {
    fail "no activity up to 64 reaches the target"
  }
}
for {set step 1} {$step <= 30} {incr step} {
  set activity [expr {($low + $high) / 2}]
  set own_mw [own_power_mw $activity]
  puts [format "ir_map: step %2d, activity %.5f, %.3f mW" $step $activity $own_mw]
  if {abs($own_mw - $own_target_mw) <= 1e-3 * $own_target_mw} {
    break
  }
  if {$own_mw < $own_target_mw} {
    set low $activity
  } else {
    set high $activity
  }
}
if {abs($own_mw - $own_target_mw) > 1e-3 * $own_target_mw} {
  fail "activity search did not converge"
}
report_power
puts [format "ir_map: activity is uniform, %.5f on every net but the clocks, scaled to the workload's total" $activity]
puts "ir_map: clocks, gated or not, run every cycle"
puts [format "ir_map: total power %.3f mW (report_power %.3f mW, blocks %.3f mW)" \
  [expr {$own_mw + $blocks_mw}] $own_mw $blocks_mw]

# static drop of each rail
dict for {rail options} $analysis_options {
  puts "ir_map: analysing $rail"
  if {[catch {analyze_power_grid -net $rail -voltage_file [file join $out_dir $rail.voltage.csv] \
               -error_file [file join $out_dir $rail.error.txt] {*}$options} message]} {
    fail "psm stopped on $rail: $message"
  }
}

puts "ir_map: done"
