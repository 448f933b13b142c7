include = ["signoff/keener_rfc.limits.toml", "signoff/keener_rfc.sources.toml"]
name = "keener_rfc_eco"
design = "build/eco/source/design.json"
patience = 3

# the 800 MHz grade's top: the routed 1.0 top after the ECO of the RLAST
# check, the register port's acknowledge and its core reset view
[files]
synth = "build/keener_rfc/results/asap7/keener_rfc/rlast/1_2_yosys.v"
odb = "build/keener_rfc/results/asap7/keener_rfc/rlast/6_final.odb"
gds = "build/keener_rfc/results/asap7/keener_rfc/rlast/6_final.gds"

[frozen]
start = "build/keener_rfc/results/asap7/keener_rfc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# placement: the 93 cells of the 1.0 top that no longer drive anything after
# the change, which the ECO stage sweeps: the old read data bit 5 of the
# control block, and the next-state, read data and acknowledge logic of the
# register port, whose cones are copied from the changed synthesis; clock
# tree: the four registers that the change adds (the RLAST pin register, the
# sticky status flag and the two flops of the port's core reset view), new
# sinks of core_clk and reg_clk
except = ["_25110_", "_28946_", "_24922_", "_24812_", "_24814_", "_24816_",
  "_24917_", "_28048_", "_28045_", "_28042_", "_28039_", "_28036_", "_28033_",
  "_28030_", "_28027_", "_28024_", "_28021_", "_28018_", "_28014_", "_28011_",
  "_28007_", "_28004_", "_28001_", "_27998_", "_27995_", "_27991_", "_27988_",
  "_27985_", "_27981_", "_27978_", "_27974_", "_27971_", "_27968_", "_27965_",
  "_27962_", "_27958_", "_27955_", "_27952_", "_24912_", "_28945_", "_24919_",
  "_24921_", "_24809_", "_24810_", "_24811_", "_24813_", "_24815_", "_24915_",
  "_24916_", "_28047_", "_28044_", "_28041_", "_28038_", "_28035_", "_28032_",
  "_28029_", "_28026_", "_28023_", "_28020_", "_28017_", "_28013_", "_28010_",
  "_28006_", "_28003_", "_28000_", "_27997_", "_27993_", "_27990_", "_27987_",
  "_27984_", "_27980_", "_27977_", "_27973_", "_27970_", "_27967_", "_27964_",
  "_27960_", "_27957_", "_27954_", "_27947_", "_24911_", "_28942_", "_28943_",
  "_28944_", "_24918_", "_24920_", "_24914_", "_24808_", "place3134",
  "_27943_", "_27942_", "_27941_", "_27937_",
  "u_tile_fetcher.u_read.beat_last$_DFF_P_",
  "u_control.rlast_error_flag$_SDFFE_PP0P_",
  "u_core_reset_view.stage1$_DFF_P_", "u_core_reset_view.data_out$_DFF_P_"]
reason = "the change alters the fan-in of three core_clk registers, of the register port's state, request, acknowledge and read data registers and of the reg_ack port on the routed 1.0 top, and adds four registers, and nothing else; the cells that it removes and the registers it adds are listed under except"

# the ECO's own targets: a local change, with no start cell moved. The cones
# of the register port's 38 changed registers are copied whole from the
# changed synthesis (385 cells with the RLAST check's), and the old logic
# that they replace, 93 start cells, is swept.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 93

# staging SRAMs, and the tree units' own
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# hardened tree unit
[[macro]]
name = "tree_unit"
lef = "build/tree_unit/results/asap7/tree_unit/eco/tree_unit.lef"
gds = "build/tree_unit/results/asap7/tree_unit/eco/6_final.gds"
lib = { slow = "build/tree_unit/results/asap7/tree_unit/eco/tree_unit_slow.lib", typical = "build/tree_unit/results/asap7/tree_unit/eco/tree_unit_typical.lib", fast = "build/tree_unit/results/asap7/tree_unit/eco/tree_unit_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/keener_rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keener_rfc_shift.sdc"]

# scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the top's chains 16 to 22 stitched after global placement; the RTL declares the ports only"

# power from the sustained all-foreground run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_control.acknowledge"]
reason = "four-phase handshake: the request and the acknowledge are levels, each held until the other side answers, and each crosses through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write"]
reason = "loaded on the reg_clk side before the request rises and held until the acknowledge returns; the core uses them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "loaded on the core side with the acknowledge and held while it is high; the register side takes it only under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n", "u_core_reset_in_reg.stage1_n", "u_core_reset_in_reg.stage2_n"]
reason = "asynchronous core reset, asserted at once and released on each clock by its own reset synchronizer, in core_clk and in reg_clk for the register port"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1_n", "u_reg_reset.stage2_n"]
reason = "asynchronous register port reset, asserted at once and released on reg_clk by its reset synchronizer"

# constant AXI4 outputs
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every burst address is a multiple of 16, so the low four address bits are always 0"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize"]
reason = "every beat is 16 bytes, so the burst size is always 4"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst"]
reason = "every burst is incrementing, so the burst type is always 1 (INCR)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most 16 beats, so the upper four bits of the length are always 0"

# AXI4 inputs that the master does not need
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "the two error responses, SLVERR and DECERR, are the values with bit 1 set, so bit 0 of RRESP changes nothing that the master does"
