create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 200 [get_ports din]
set_input_delay {*}$core -min 100 [get_ports din]
set_output_delay {*}$core -max 200 [get_ports dout]
set_output_delay {*}$core -min 0 [get_ports dout]
