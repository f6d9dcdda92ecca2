# Constraints of the bad input: the partition's clock-path limit and port driver.
create_clock -name clk -period 7.142 [get_ports clk]
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.35 [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 1.0 -clock clk [get_ports d]
set_output_delay 1.0 -clock clk [get_ports q]
