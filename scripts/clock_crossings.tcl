# Clock crossing reports

# Write every path from one clock to another, setup and hold, to
# $out_dir/crossing_FROM_to_TO.json for each ordered pair of clocks. The
# worst path of each endpoint and path group is listed, and flat_timing.py
# judges the type and group of each. Warnings from the search are passed to
# the log, so that they count as the session's.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    sta::redirect_string_begin
    report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
      -format json -group_path_count 1000000 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set json {}
    foreach line [split $text "\n"] {
      if {[string match "Warning*" $line]} {
        puts $line
      } else {
        lappend json $line
      }
    }
    set report [open $out_dir/crossing_${launch}_to_$capture.json w]
    puts -nonewline $report [join $json "\n"]
    close $report
  }
}
puts "flat_timing: $mode/$corner clock crossings reported between [join $clocks {, }]"
