# Flat timing across the hierarchy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {reason} {
  puts "flat_timing: $::mode/$::corner ERROR $reason"
  exit 1
}

proc progress {message} {
  puts "flat_timing: $::mode/$::corner $message"
  flush stdout
}

proc require_file {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

# Read the settings
set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set tree_netlist [setting FLAT_TREE_NETLIST $root/build/tree_unit/results/asap7/tree_unit/eco/6_final.v]
set tree_spef [setting FLAT_TREE_SPEF $root/build/tree_unit/results/asap7/tree_unit/eco/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/keener_rfc/results/asap7/keener_rfc/base/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/keener_rfc/results/asap7/keener_rfc/base/6_final.spef]
set out_dir [file join [setting FLAT_OUT $root/build/checks/flat_timing] ${mode}_$corner]
set sdc_file [setting FLAT_SDC $root/constraints/keener_rfc_$mode.sdc]

if {$mode ni {func shift}} {
  stop "unknown mode $mode (func or shift)"
}
if {$corner ni {SS FF TT}} {
  stop "unknown corner $corner (SS, FF or TT)"
}
foreach path [list $tree_netlist $tree_spef $top_netlist $top_spef $sdc_file] {
  require_file $path
}
file mkdir $out_dir

# Pick the Liberty of one corner
# The standard cell list is the platform's NLDM list of the corner for LVT,
# RVT and SLVT, the three threshold voltages that synthesis offers.
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set cell_groups {
  AO 211120.lib.gz
  INVBUF 220122.lib.gz
  OA 211120.lib.gz
  SEQ 220123.lib
  SIMPLE 211120.lib.gz
}
set libraries {}
foreach threshold {LVT RVT SLVT} {
  dict for {group release} $cell_groups {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$release
  }
}

# The SRAMs have one typical view only, so that view is read at every corner.
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

# Read the Liberty files
progress "reading [llength $libraries] Liberty files"
foreach library $libraries {
  require_file $library
  read_liberty $library
}

# Read and link the netlists
# The tree unit comes from its own netlist, never from a Liberty view, so that
# every path inside the four copies is timed.
progress "reading $tree_netlist and $top_netlist"
read_verilog $tree_netlist
read_verilog $top_netlist
if {[catch {link_design keener_rfc} message]} {
  stop "link_design keener_rfc failed: $message"
}

# Check the four tree units
set units {u_tree_0 u_tree_1 u_tree_2 u_tree_3}
foreach unit $units {
  set instance [get_cells -quiet $unit]
  if {$instance eq ""} {
    stop "the top netlist has no instance $unit"
  }
  if {[get_property $instance ref_name] ne "tree_unit" || ![get_property $instance is_hierarchical]} {
    stop "$unit is not a linked tree_unit module from $tree_netlist"
  }
}

# Read the parasitics
progress "reading $top_spef"
read_spef $top_spef
foreach unit $units {
  progress "reading $tree_spef for $unit"
  read_spef -path $unit $tree_spef
}

# Check the annotation
# A driver without a load (a clock tree's dummy load, an unread input) has no
# net to extract, so it is left out. A name that can't be looked up counts as
# unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $out_dir/annotation.rpt w]
puts -nonewline $report $annotation
close $report

set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend unannotated $name
    continue
  }
  set loads -1
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  }
  if {$loads != 0} {
    lappend unannotated $name
  }
}
progress "[llength $unannotated] loaded nets without parasitics"

# Read the mode's constraints
set ::clock_tree_built 1
progress "reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  stop "read_sdc $sdc_file failed: $message"
}
set_propagated_clock [all_clocks]

# Read the core clock's period
set core_clock [get_clocks -quiet core_clk]
if {$core_clock eq ""} {
  stop "$sdc_file defines no clock core_clk"
}
set period_ps [format %.3f [expr {[sta::time_ui_sta [get_property $core_clock period]] * 1e12}]]
progress "core_clk period $period_ps ps in $sdc_file"

# Derate the tree units' SRAMs by 10% as their own constraints do. The view is
# typical only, and the top's constraints name only the 256x128.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Look for unclocked registers and unconstrained endpoints
# check_setup also lists an endpoint whose only missing check is hold, where
# the constraints cut hold on purpose (test_mode at a clock gate's test
# enable in shift). Such an endpoint has a setup path, so it is reported apart
# and only endpoints without any setup path count as unconstrained.
check_setup -verbose > $out_dir/check_setup.rpt
set report [open $out_dir/check_setup.rpt]
set lines [split [read $report] "\n"]
close $report

set unclocked 0
set unconstrained {}
set hold_only {}
set section ""
foreach line $lines {
  if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
    set unclocked $count
  }
  if {[regexp {^Warning:} $line]} {
    set section [expr {[string match "*unconstrained endpoint*" $line] ? "endpoints" : ""}]
    continue
  }
  set name [string trim $line]
  if {$section ne "endpoints" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    lappend hold_only $name
  } else {
    lappend unconstrained $name
  }
}
progress "$unclocked unclocked register pins, [llength $unconstrained] unconstrained endpoints,\
  [llength $hold_only] endpoints without hold check"

# Time setup and hold
progress "timing"
set results [dict create mode $mode corner $corner core_clk_period_ps $period_ps]
foreach {check min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  dict set results ${check}_wns_ps [format %.2f $worst]
  dict set results ${check}_tns_ps [format %.2f $total]

  # Name the worst path's ends before the next search frees the path
  set path [lindex [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no $check path was found"
  }
  dict set results ${check}_start [get_full_name [get_property $path startpoint]]
  dict set results ${check}_end [get_full_name [get_property $path endpoint]]
  dict set results ${check}_violators [sta::endpoint_violation_count $min_max]
  report_checks -path_delay $min_max -group_path_count 5 -fields {slew cap fanout} -digits 2 \
    > $out_dir/$check.rpt
}

# Report the paths between clocks
source $root/scripts/clock_crossings.tcl

# Report the paths across the tree unit pins
# Each report holds, for every endpoint behind a unit input or beyond a unit
# output, its worst paths through those pins in OpenSTA's JSON form. Warnings
# from the search are passed to the log, so that they count as the session's.
if {[setting FLAT_BOUNDARY 0] && $mode eq "func"} {
  set unit_inputs {}
  set unit_outputs {}
  foreach unit $units {
    foreach pin [get_pins $unit/*] {
      if {[get_full_name $pin] eq "$unit/core_clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend unit_inputs $pin
      } else {
        lappend unit_outputs $pin
      }
    }
  }
  progress "boundary paths through [llength $unit_inputs] unit inputs and [llength $unit_outputs] unit outputs"
  foreach {side pins} [list inputs $unit_inputs outputs $unit_outputs] {
    sta::redirect_string_begin
    report_checks -through $pins -path_delay max -format json -group_path_count 1000000 \
      -endpoint_path_count 3 -unique_paths_to_endpoint
    set text [sta::redirect_string_end]
    set json {}
    foreach line [split $text "\n"] {
      if {[string match "Warning*" $line]} {
        puts $line
      } else {
        lappend json $line
      }
    }
    set report [open $out_dir/boundary_$side.json w]
    puts -nonewline $report [join $json "\n"]
    close $report
  }
}

# Tighten the electrical limits
# Liberty and the mode's constraints give the limits. A max_slew_ns or
# max_fanout in the sign-off limits files is applied on top, since the tree
# unit's own constraints, which would carry it inside the copies, are not read.
set max_slew_ns [setting FLAT_MAX_SLEW_NS ""]
if {$max_slew_ns ne ""} {
  set max_slew [format %.6g [expr {$max_slew_ns * 1e-9 / [sta::unit_scale time]}]]
  progress "set_max_transition $max_slew [sta::unit_scale_abbrev_suffix time] on the design"
  set_max_transition $max_slew [current_design]
}
set max_fanout [setting FLAT_MAX_FANOUT ""]
if {$max_fanout ne ""} {
  progress "set_max_fanout $max_fanout on the design"
  set_max_fanout $max_fanout [current_design]
}

# Report slew, capacitance and fanout
# Each kind gets a worst-pin section, empty where no limit applies, and a
# violator section. The markers let the reader tell an empty section from a
# missing one.
progress "checking slew, capacitance and fanout"
set report [open $out_dir/electrical.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "units time [sta::unit_scale_abbrev_suffix time] capacitance [sta::unit_scale_abbrev_suffix capacitance]"
foreach kind {max_slew max_capacitance max_fanout} {
  puts $report "section $kind worst"
  sta::redirect_string_begin
  report_check_types -$kind -no_line_splits -digits 2
  puts -nonewline $report [sta::redirect_string_end]
  puts $report "section $kind violators"
  sta::redirect_string_begin
  report_check_types -$kind -violators -max_count 1000000 -no_line_splits -digits 2
  puts -nonewline $report [sta::redirect_string_end]
}
puts $report "end"
close $report

# Count slew, capacitance and fanout misses
dict set results max_slew_violations [sta::max_slew_violation_count]
dict set results max_capacitance_violations [sta::max_capacitance_violation_count]
dict set results max_fanout_violations [sta::max_fanout_violation_count]

# Collect the counts
dict set results unannotated [llength $unannotated]
dict set results unannotated_names [join [lrange $unannotated 0 9] ,]
dict set results unclocked_register_pins $unclocked
dict set results unconstrained_endpoints [llength $unconstrained]
dict set results unconstrained_names [join [lrange $unconstrained 0 9] ,]
dict set results hold_unchecked_endpoints [llength $hold_only]
dict set results seconds [expr {([clock milliseconds] - $started) / 1000}]

# Write the summary
set summary [open $out_dir/summary.txt w]
dict for {key value} $results {
  if {$value eq ""} {
    set value -
  }
  puts $summary "$key $value"
  progress "$key $value"
}
puts $summary "status done"
close $summary
progress "done"
