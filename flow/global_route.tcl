set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_cts.odb
prepare_design
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# global_route stops on any overflow left after its repair rounds, so a
# congested placement never reaches detailed routing.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
# In a trial pass the incremental routes after each repair keep their
# overflow too. With the defaults, each spent its 50 rounds on the congested
# top (run 16: over 20 minutes for the first).
set incremental_args {}
if {$route_trial} {
  utl::warn FLW 150 "trial pass: global route keeps its overflow"
  set incremental_args [list -allow_congestion -congestion_iterations $route_trial_iterations]
  global_route -allow_congestion -congestion_iterations $route_trial_iterations -verbose \
    -congestion_report_file $build/logs/5_1_congestion.rpt
} else {
  global_route -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build/logs/5_1_congestion.rpt
}

# REPAIR ON THE ROUTE
# Setup and hold read worse with the route's parasitics than with the
# placement's, so design, setup and hold are repaired again here and the
# changed nets routed again. The test controls are freed for the design and
# hold repair, as at the tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental {*}$incremental_args

# With ROUTE_REPAIR=0 setup and hold are left as the tree stage left them.
# On the congested top, hold repair with the route's parasitics had not
# ended its first pass after 25 minutes (run 16).
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR) eq "0"} {
  utl::warn FLW 153 "timing is not repaired on the global route"
} else {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
    -max_iterations $setup_repair_iterations -max_utilization [repair_limit] -skip_last_gasp
  unset_case_analysis [get_ports $test_ports]
  derate_lane_arcs
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization [repair_limit] -allow_setup_violations -max_passes 100000
  reset_lane_arcs
  set_case_analysis 0 [get_ports $test_ports]
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_reach
  global_route -end_incremental {*}$incremental_args
}
global_connect
check_supplies

# ANTENNAS
repair_antennas -iterations 5
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 152 "$violations placement violations after repair"
}

write_db $build/5_1_grt.odb

# REPORTS
# A route that keeps its overflow gives no parasitics after antenna repair
# (EST-0005, run 16), so a trial pass reports with the placement's.
if {$route_trial} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
