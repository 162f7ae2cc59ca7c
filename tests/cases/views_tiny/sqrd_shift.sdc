current_design sqrd
create_clock -name clk -period 10000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 100.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_launch/CLK}] [get_ports {din}]
set_input_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_launch/CLK}] [get_ports {din}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_launch/CLK}] [get_ports {dout}]
set_output_delay 200.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_launch/CLK}] [get_ports {dout}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {din}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_load -pin_load 4.0000 [get_ports {dout}]
