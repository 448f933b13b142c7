# Clock crossing session

# Reads clock_crossing.v at SS with the exceptions in CROSSING_SDC and writes
# the clock crossing reports to CROSSING_OUT, as a flat timing session does.
foreach name {CROSSING_SDC CROSSING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: ERROR $name is not set"
    exit 1
  }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set cases $root/tests/cases
set mode func
set corner SS
set out_dir $::env(CROSSING_OUT)
file mkdir $out_dir

# Read the design
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $cases/clock_crossing.v
link_design clock_crossing
read_sdc $cases/clock_crossing.sdc

# Time the design before the exceptions are read. The top's constraints look
# up clock arrivals at this point, which makes OpenSTA find the two clocks
# without a common period, and it then warns after every later search.
report_worst_slack -max

# Read the exceptions and time the design
puts "flat_timing: $mode/$corner reading $::env(CROSSING_SDC)"
read_sdc $::env(CROSSING_SDC)
report_worst_slack -max
report_worst_slack -min

# Report the paths between clocks
source $root/scripts/clock_crossings.tcl
