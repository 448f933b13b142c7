# keener_rfc: the top level of KEENER-RFC, ASAP7, with four hardened tree units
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
# a 256x128 counts 2.5 mW as if read every cycle: its Liberty gives about 2.28 mW clocked every cycle, so 0.22 mW is added;
# a 256x64's Liberty figure is already above its 1.6 mW and needs nothing added
macro_mw.fakeram_256x128 = 0.22

# clocks: core at SS, register port asynchronous, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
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

# throughput: an all-foreground tile about 10,800 cycles, a background tile about 520
[[goal]]
figure = "bench_tile_cycles"
max = 11000

[[goal]]
figure = "bench_background_tile_cycles"
max = 600

# outline at RTL freeze: four tree units at 53% utilization, channels of at most 12 um
# and the spine between the columns, 289.278 x 360.720 um (aspect 1.25)
[[goal]]
figure = "die_area_um2"
max = 104400
