# CLOCKS
create_clock -name clk -period 2.5 [get_ports clk]
set_clock_uncertainty -setup 0.05 [get_clocks clk]
set_clock_uncertainty -hold 0.02 [get_clocks clk]
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# PORTS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 0.2 [get_ports {d a_in rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {d a_in rst_n}]
set_output_delay -clock clk -max 0.2 [get_ports {q a_out}]
set_output_delay -clock clk -min 0.0 [get_ports {q a_out}]
