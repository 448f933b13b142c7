include = "signoff/tree_unit_900.limits.toml"
design = "build/grade900/source/designs/tree_unit_900.json"

# The 900 MHz speed grade's tree unit: release 1.0's routed and repaired
# tree unit, as it is, signed off under the grade's constraints

[files]
synth = "build/tree_unit/results/asap7/tree_unit/base/1_2_yosys.v"
odb = "build/tree_unit/results/asap7/tree_unit/eco/6_final.odb"
gds = "build/tree_unit/results/asap7/tree_unit/eco/6_final.gds"

# the outline, pins and pin order of release 1.0's tree unit, so that either
# grade drops into the chip
[frozen]
start = "signoff/frozen/tree_unit_outline.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade keeps release 1.0's unit footprint, pins and pin order"

# node banks and window copies
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ports: registered next to the unit's pins on both sides; the top takes at
# most 0.47 ns of a path into a unit and 0.124 ns of one out of it
# (constraints/tree_unit_900.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.25]

# ports: the shift clock of 10 ns, less about 1 ns spent in the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]

# ports: drivers and loads, as in the top's own ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# modes: the functional mode at the grade's clock; scan shift is the 800 MHz
# grade's, at the same 10 ns shift clock
[[mode]]
name = "func"
sdc = ["constraints/tree_unit_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tree_unit_shift.sdc"]

# scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; the RTL declares the ports only"

# power from the top's sustained all-foreground run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
