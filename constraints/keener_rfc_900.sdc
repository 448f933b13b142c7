# KEENER-RFC top-level constraints, 900 MHz speed grade
#
# The 800 MHz grade's constraints (keener_rfc.sdc) with the core clock at
# 1111 ps and each bound of one core cycle at 1111 ps. Uncertainties, port
# budgets, derates, drivers and loads are those of the 800 MHz grade.

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test inputs in a sign-off mode. The flow leaves them free, because
# OpenSTA passes no clock through a clock gate whose test enable is held at 1.
if {[info exists ::keener_rfc_case]} {
  foreach {port value} $::keener_rfc_case {
    set_case_analysis $value [get_ports $port]
  }
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM view is typical only, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axi_ar* m_axi_rready reg_rdata* reg_ack}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# AXI4 read master
# The fabric port is far, so the outside takes 625 ps of the cycle.
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core_outside -max 625 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 625 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# label stream
# The skeletal-fit block is adjacent, so the outside takes 500 ps.
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 500 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$reg_outside -max 5000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 5000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan port
# Chains 0 to 21 are clocked by core_clk and chain 22 by reg_clk. The chain
# ports are held to the AXI4 budget beside them.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 625 [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max 625 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$reg_outside -max 625 [get_ports {scan_in[22]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$reg_outside -max 625 [get_ports {scan_out[22]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[22]}]

# scan_en and test_mode are static within a mode: each is set before a test
# and held through it. Their paths, which reach both clock domains and, through
# the reset bypass, the handshake outputs, are bounded to one shift cycle so
# that they settle within a cycle after a change. A sign-off mode holds them
# by case analysis instead.
if {![info exists ::keener_rfc_case]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# resets
# core_rst_n and reg_rst_n are asynchronous. Each reaches its own domain
# through a reset synchronizer, and core_rst_n also reaches the one in the
# reg_clk domain that holds the register port while the core is in reset.
# The bound of one core cycle to every register keeps the assertion and, in
# test, the bypass within a cycle. Hold is not checked because the
# synchronizers release on their own clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}] -to [all_registers]

# register port crossing
# The request and the acknowledge each cross through a two-flop synchronizer.
# Each is bounded to one core cycle so that it lands within a cycle of the
# receiving clock; hold is not checked because the synchronizer samples an
# asynchronous edge.
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_control.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_control.u_request_sync.stage1*/D]
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_reg_port.u_acknowledge_sync.stage1*/D]
set_false_path -hold -to [get_pins u_reg_port.u_acknowledge_sync.stage1*/D]

# The address, write data and direction are loaded with the request and held
# until the acknowledge returns, and the core reads them only after the
# synchronized request, two core cycles later. One core cycle bounds them.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_port.hold_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_reg_port.hold_*] -to [get_clocks core_clk]

# The read data is loaded with the acknowledge and taken on the register side
# only after the synchronized acknowledge, two reg_clk cycles later.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_control.read_data*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_control.read_data*] -to [get_clocks reg_clk]
