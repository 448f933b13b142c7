# Global route of the 900 MHz speed grade's top: an incremental route that
# ends congested is followed by a full one
#
# In the grade's first build, the incremental route after the global route
# stage's repair_design stopped with GRT-0116 (routing finished with
# congestion), although the full route before it had no overflow on any
# layer at 11.6% usage and repair_design had added only 19 buffers in 10
# nets. No congestion report or marker was written. The incremental route
# reroutes only the nets that detailed placement touched, over a demand map
# that it updates itself; a full route of the same placement is what the
# stage's judgement rests on. So here the incremental route may end
# congested, and when it does (warning GRT-0115 in its output), a full route
# follows at once with the stage's own arguments. That one is not allowed
# congestion: a real overflow still stops the stage.
#
# A full route after an incremental one that ended clean is left out: after
# the stage's last incremental route, which rerouted nothing, a full route
# stopped with GRT-0229 on an edge usage of 65535 (an unsigned count below
# zero) in the second build.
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
    utl::teeStringBegin
    set failed [catch {::grade_global_route {*}$args -allow_congestion} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      error $message
    }
    if {[string first "GRT-0115" $output] < 0} {
      puts "grade: incremental route ended without congestion"
      return
    }
    puts "grade: incremental route ended congested; full route of the same placement follows"
    set full [list -congestion_report_file [expr {$report eq "" ? \
      "$::env(REPORTS_DIR)/congestion_full.rpt" : $report}]]
    return [::grade_global_route {*}$full {*}$::env(GLOBAL_ROUTE_ARGS)]
  }
}
