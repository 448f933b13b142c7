# Tree unit constraints, 900 MHz speed grade
#
# The 800 MHz grade's constraints (tree_unit.sdc) with the core clock at
# 1111 ps. Uncertainties, derates, drivers and loads are those of the 800 MHz
# grade; the port budgets are derived below from the top's paths.

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]

# The clock port gets its driver in the sign-off modes only. The views for the
# top are written from this SDC, and write_timing_model would count the
# clock's driver into every arc.

# Port budgets. Every input and output is registered next to its pin. Flat
# timing of release 1.0's top and tree unit at the grade's constraints gave
# the top's share of each path across a unit pin at SS: at most 469 ps into
# a unit (core_rst_n from the core reset synchronizer, 411 ps on a data pin)
# and at most 124 ps out of one (leaf_data). Inputs keep 500 ps outside,
# which leaves 1111 - 40 - 500 = 571 ps inside, and outputs get 250 ps, twice
# the measured share. The hold budget of 20 ps is the fastest clock to output
# of a top register at FF.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 250 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
