# tree_unit_900: the hardened tree unit partition of KEENER-RFC in its 900 MHz speed grade, ASAP7, four copies at the top
kind = "block"
kit = "asap7"

# planned 22,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 44000

[limits]
# 3% of 0.7 V at 1.25 times peak power is 2.4% at the workload's power (static drop is linear in current),
# shared as 1.6% for the top and 0.8% inside a tree unit
ir_drop_pct = 0.8

[routing]
# tree units route M1 to M6 only
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the specification's SRAM figures (1.6 mW per 256x64, 2.5 mW per 256x128, as if read every cycle) are at 800 MHz;
# at 900 MHz the same energy per read gives 1.8 mW and 2.8125 mW. A 256x128's Liberty gives about 2.565 mW
# clocked every cycle at 900 MHz, so 0.25 mW is added; a 256x64's Liberty figure is already above its 1.8 mW
macro_mw.fakeram_256x128 = 0.25

# the 900 MHz speed grade: core clock 1.111 ns at SS, 0.63 V, 100 C, with the uncertainties of the 800 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline: the 800 MHz grade's tree unit, at 53% utilization, 107.136 x 174.420 um
[[goal]]
figure = "die_area_um2"
max = 18700
