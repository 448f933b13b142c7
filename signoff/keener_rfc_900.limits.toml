# keener_rfc_900: the top level of KEENER-RFC in its 900 MHz speed grade, ASAP7, with four hardened tree units
kind = "block"
kit = "asap7"

# the top's own planned 15,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 30000

[limits]
# 3% of 0.7 V at 1.25 times peak power is 2.4% at the workload's power (static drop is linear in current),
# shared as 1.6% for the top and 0.8% inside a tree unit
ir_drop_pct = 1.6

[routing]
# M8 and M9 carry power; signals end on M7
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's SRAM figures (1.6 mW per 256x64, 2.5 mW per 256x128, as if read every cycle) are at 800 MHz;
# at 900 MHz the same energy per read gives 1.8 mW and 2.8125 mW. A 256x128's Liberty gives about 2.565 mW
# clocked every cycle at 900 MHz, so 0.25 mW is added; a 256x64's Liberty figure is already above its 1.8 mW
macro_mw.fakeram_256x128 = 0.25

# clocks: register port asynchronous, scan shift, as in the 800 MHz grade
# the 900 MHz speed grade: core clock 1.111 ns at SS, 0.63 V, 100 C, with the uncertainties of the 800 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ports: AXI4 read master, the fabric port is far
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 10.0

# ports: label stream, the skeletal-fit block is adjacent
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 5.0

# ports: register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

# ports: test ports in the functional mode, held like the AXI4 pins beside them
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
optional = true

# ports: every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ports: drivers and loads of the rest
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput in core clock cycles, as in the 800 MHz grade: an all-foreground tile about 10,800 cycles, a background tile about 520
[[goal]]
figure = "bench_tile_cycles"
max = 11000

[[goal]]
figure = "bench_background_tile_cycles"
max = 600

# outline: the 800 MHz grade's, so that either grade drops into the chip: four tree units at 53% utilization,
# channels of at most 12 um and the spine between the columns, 289.278 x 360.720 um (aspect 1.25)
[[goal]]
figure = "die_area_um2"
max = 104400
