# Clock crossing case, both crossings covered

# Each crossing is bounded to one core cycle and its hold is not checked, as
# in the top's constraints.
set_max_delay 1111 -ignore_clock_latency -from [get_cells core_launch] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells core_launch] -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_cells reg_launch] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells reg_launch] -to [get_clocks core_clk]
