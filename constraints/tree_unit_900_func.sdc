# Tree unit constraints, functional mode, 900 MHz speed grade

source [file join [file dirname [info script]] tree_unit_900.sdc]

# Scan is idle in the functional mode: the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in the functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Drive the clock port like the data ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
