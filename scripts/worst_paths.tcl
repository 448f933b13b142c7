# Worst paths of a stage

# Run in the flow's setting (make ... run RUN_SCRIPT=...) with PATHS_STAGE set
# to a stage's database name, such as 4_cts or 5_1_grt. After global route the
# stage's database is routed globally again, since its routes are not kept in
# it, and before it the wires are estimated from placement.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc
source $::env(LAYER_PARASITICS_FILE)

# read the parasitics of the stage
if {[string match 5_* $stage]} {
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# report the worst setup paths, one an endpoint group, and the worst hold
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
puts "stage $stage, clock core_clk period [get_property [get_clocks core_clk] period] ps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
