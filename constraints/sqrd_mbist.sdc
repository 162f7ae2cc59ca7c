# CLOCKS
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

# MODE
# Memory BIST runs in function with the scan enable and the test mode held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Every macro wrapper is held under BIST control, so the bus register and
# the comparator are timed at core speed without the mission paths. ASAP7
# flip-flops have only an inverted output, so QN low holds bist_sel_q high.
set_case_analysis 0 [get_pins -hierarchical *u_sram/bist_sel_q*/QN]

# SCAN PATHS
# The scan enable is held low, so no scan input is ever captured. Setup to
# the SI pins is false, and their hold checks stay.
set_false_path -setup -to [get_pins -hierarchical */SI]
# The lanes' timing view keeps setup arcs at their scan inputs for the shift
# mode, and the same reason holds there.
set_false_path -setup -to [get_pins {g_lane[*].u_lane/scan_in[*]}]

# BUDGETS
set channel_input 450
set channel_output 450
set detector_input 400
set detector_output 500
set crossing_bound 1017.25

source [file join [file dirname [info script]] sqrd_common.sdc]
