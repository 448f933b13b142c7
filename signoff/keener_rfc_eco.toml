include = ["signoff/keener_rfc.limits.toml", "signoff/keener_rfc.sources.toml"]
name = "keener_rfc_eco"
design = "build/eco/source/design.json"
patience = 3

# the 800 MHz grade's top: the routed 1.0 top after the ECO of the RLAST
# check and the register port's acknowledge
[files]
synth = "build/keener_rfc/results/asap7/keener_rfc/rlast/1_2_yosys.v"
odb = "build/keener_rfc/results/asap7/keener_rfc/rlast/6_final.odb"
gds = "build/keener_rfc/results/asap7/keener_rfc/rlast/6_final.gds"

[frozen]
start = "build/keener_rfc/results/asap7/keener_rfc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# placement: the cells of the 1.0 top that no longer drive anything after
# the change, which the ECO stage sweeps: five that drove the old read data
# bit 5 of the register port, the AND gate that gated reg_ack with the core
# reset, and five of ack_q's old next-state logic; clock tree: the two
# registers that the change adds (the RLAST pin register and the sticky
# status flag), new sinks of core_clk
except = ["_28942_", "_28943_", "_28944_", "_28945_", "_28946_",
  "_25110_", "_24918_", "_24919_", "_24920_", "_24921_", "_24922_",
  "u_tile_fetcher.u_read.beat_last$_DFF_P_", "u_control.rlast_error_flag$_SDFFE_PP0P_"]
reason = "the change alters the fan-in of three core_clk registers, of one reg_clk register (ack_q) and of the reg_ack port on the routed 1.0 top, and nothing else; the cells that it removes and the registers it adds are listed under except"

# the ECO's own targets: a local change, with no start cell moved; the RLAST
# check leaves five start cells with no load and the acknowledge mend six
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 12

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
