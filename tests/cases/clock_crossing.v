// Hand-written netlist with one register path each way between core_clk
// and reg_clk, for the clock crossing reports of scripts/flat_timing.py
module clock_crossing (core_clk, reg_clk, core_in, reg_in, core_out, reg_out);
  input core_clk;
  input reg_clk;
  input core_in;
  input reg_in;
  output core_out;
  output reg_out;
  wire core_launch_n;
  wire reg_capture_n;
  wire reg_launch_n;
  wire core_capture_n;

  DFFHQNx1_ASAP7_75t_R core_launch (.CLK(core_clk), .D(core_in), .QN(core_launch_n));
  DFFHQNx1_ASAP7_75t_R reg_capture (.CLK(reg_clk), .D(core_launch_n), .QN(reg_capture_n));
  DFFHQNx1_ASAP7_75t_R reg_launch (.CLK(reg_clk), .D(reg_in), .QN(reg_launch_n));
  DFFHQNx1_ASAP7_75t_R core_capture (.CLK(core_clk), .D(reg_launch_n), .QN(core_capture_n));
  BUFx2_ASAP7_75t_R core_out_buffer (.A(core_capture_n), .Y(core_out));
  BUFx2_ASAP7_75t_R reg_out_buffer (.A(reg_capture_n), .Y(reg_out));
endmodule
