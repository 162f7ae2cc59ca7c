# CLOCKS
create_clock -name clk -period 1017.25 [get_ports clk]

# MODE
# Function and memory BIST run with the scan enable and the clock gates'
# test enable held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports cg_test]

# SCAN PATHS
# The scan enable is held low, so no scan input is ever captured. Setup to
# the SI pins is false, and their hold checks stay.
set_false_path -setup -to [get_pins -hierarchical */SI]

# BUDGETS
# Each budget keeps 40 ps for the error of the lane's early clock feed at the
# top (run 14: -61.5 to +51.9 ps before trimming), which the top's side of
# the path would otherwise lose.
set feed_reserve 40
set load_control_input [expr {300 + $feed_reserve}]
set lane_input [expr {400 + $feed_reserve}]
set lane_output [expr {500 + $feed_reserve}]

source [file join [file dirname [info script]] sqrd_lane_common.sdc]
