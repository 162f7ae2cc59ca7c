# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]

# MODE
# Scan shift holds the test mode and the scan enable high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# BUDGETS
set channel_input 4000
set channel_output 4000
set detector_input 4000
set detector_output 4000
set crossing_bound 10000

source [file join [file dirname [info script]] sqrd_common.sdc]
