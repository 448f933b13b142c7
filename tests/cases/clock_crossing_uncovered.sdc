# Clock crossing case, crossings left to the clocks

# The crossing into reg_clk lacks its hold false path, and the crossing into
# core_clk has no exception at all, so three paths are timed by the clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_cells core_launch] -to [get_clocks reg_clk]
