# Global route of the 900 MHz speed grade's top: each incremental route is
# followed by a full one
#
# In the grade's first build, the incremental route after the global route
# stage's repair_design stopped with GRT-0116 (routing finished with
# congestion), although the full route before it had no overflow on any
# layer at 11.6% usage and repair_design had added only 19 buffers in 10
# nets. No congestion report or marker was written. The incremental route
# reroutes only the nets that detailed placement touched, over a demand map
# that it updates itself; a full route of the same placement is what the
# stage's judgement rests on. So here the incremental route may end
# congested, and a full route follows at once with the stage's own
# arguments. That one is not allowed congestion: a real overflow still stops
# the stage.
#
# The flow sources this file inside a procedure, so the wrapper and the
# renamed command are given their global names.
if {[info commands ::grade_global_route] eq ""} {
  rename ::global_route ::grade_global_route
  proc ::global_route {args} {
    if {[lsearch -exact $args -end_incremental] < 0} {
      return [::grade_global_route {*}$args]
    }
    set report ""
    set index [lsearch -exact $args -congestion_report_file]
    if {$index >= 0} {
      set report [lindex $args [expr {$index + 1}]]
    }
    ::grade_global_route {*}$args -allow_congestion
    puts "grade: incremental route done; full route of the same placement follows"
    set full [list -congestion_report_file [expr {$report eq "" ? \
      "$::env(REPORTS_DIR)/congestion_full.rpt" : $report}]]
    return [::grade_global_route {*}$full {*}$::env(GLOBAL_ROUTE_ARGS)]
  }
}
