# Clock crossing case, clocks and ports

# clocks at the 900 MHz grade's periods
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ports
set_input_delay 100 -clock core_clk [get_ports core_in]
set_input_delay 100 -clock reg_clk [get_ports reg_in]
set_output_delay 100 -clock core_clk [get_ports core_out]
set_output_delay 100 -clock reg_clk [get_ports reg_out]
