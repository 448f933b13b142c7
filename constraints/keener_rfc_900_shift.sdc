# KEENER-RFC scan shift mode, 900 MHz speed grade
#
# The 800 MHz grade's shift mode (keener_rfc_shift.sdc), with the register
# port crossings bounded to one core cycle of the grade, 1111 ps.

# shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every chain shifts in this mode. test_mode stays free, because OpenSTA passes
# no clock through a clock gate whose test enable is held at 1.
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports
# The AXI4 port, the label stream and chains 0 to 21 take half the shift cycle
# outside.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axis_tready} \
  $core_chain_inputs]]
set core_outputs [get_ports [concat {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready} \
  {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid} $core_chain_outputs]]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reg_clk ports
# The register port and chain 22 take half the shift cycle outside.
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[22]}]
set reg_outputs [get_ports {reg_rdata* reg_ack scan_out[22]}]
set_input_delay {*}$reg_outside -max 5000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 5000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# test_mode is static through a test. With test_mode free, it and the resets
# reach the handshake outputs through the reset bypass, so each of these ports
# is bounded on all its paths to one shift cycle instead of a port budget.
# Hold is not checked because none of them changes while the chains shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {test_mode core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {test_mode core_rst_n reg_rst_n}]

# register port crossing
# The request and the acknowledge each cross through a two-flop synchronizer,
# the address and data are held with the request, and the read data with the
# acknowledge. Each is bounded to one core cycle, as in operation, and hold is
# not checked because the receiving side samples an asynchronous edge.
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_control.u_request_sync.stage1*/D]
set_false_path -hold -to [get_pins u_control.u_request_sync.stage1*/D]
set_max_delay 1111 -ignore_clock_latency -to [get_pins u_reg_port.u_acknowledge_sync.stage1*/D]
set_false_path -hold -to [get_pins u_reg_port.u_acknowledge_sync.stage1*/D]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_port.hold_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_reg_port.hold_*] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_control.read_data*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_control.read_data*] -to [get_clocks reg_clk]
