set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_cts.odb
prepare_design
# The router takes its clock nets from the constraints. Read before the
# route with the tree taken as unbuilt, they set no reference pin, and they
# are read again once the route's parasitics are known.
set ::clock_tree_built 0
read_constraints $function_sdc

# GLOBAL ROUTE
# global_route stops on any overflow left after its repair rounds, so a
# congested placement never reaches detailed routing.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set incremental_args {}
if {$route_full_reroute} {
  set incremental_args [list -allow_congestion -congestion_iterations $incremental_route_iterations]
}
if {$route_trial} {
  utl::warn FLW 150 "trial pass: global route keeps its overflow"
  set incremental_args [list -allow_congestion -congestion_iterations $route_trial_iterations]
  global_route -allow_congestion -congestion_iterations $route_trial_iterations -verbose \
    -congestion_report_file $build/logs/5_1_congestion.rpt
} else {
  # With grt_critical_nets, that share of the nets, the most critical on the
  # placement's parasitics, has its layers assigned by resistance.
  set critical_args {}
  if {$grt_critical_nets > 0} {
    estimate_parasitics -placement
    set critical_args [list -critical_nets_percentage $grt_critical_nets -resistance_aware]
  }
  global_route -congestion_iterations $congestion_iterations -verbose {*}$critical_args \
    -congestion_report_file $build/logs/5_1_congestion.rpt
}
if {$design eq "sqrd"} {
  source [file join [file dirname [info script]] clock_layers.tcl]
  report_clock_layers "first route" $clock_layer_report_um
}

# CONSTRAINTS
# The port budgets' reference pin is the register nearest the mean clock
# arrival when the constraints are read, so they are read on the route's
# parasitics, as sign-off reads them after its extraction. Read with no
# parasitics, they took u_read_port/det_data[54], whose clock then came
# 130 ps after the mean (run 39).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]

# REPAIR ON THE ROUTE
# Setup and hold read worse with the route's parasitics than with the
# placement's, so design, setup and hold are repaired again here and the
# changed nets routed again. The test controls are freed for the design and
# hold repair, as at the tree.
unset_case_analysis [get_ports $test_ports]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports $test_ports]
global_route -start_incremental
detailed_placement -max_displacement $legalize_reach
global_route -end_incremental {*}$incremental_args

# Without route_repair (or with ROUTE_REPAIR=0) setup and hold are left as
# the tree stage left them, and without route_hold_repair hold is.
if {[info exists ::env(ROUTE_REPAIR)]} {
  set route_repair [expr {$::env(ROUTE_REPAIR) ne "0"}]
}
if {!$route_repair} {
  utl::warn FLW 153 "timing is not repaired on the global route"
} else {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
    -max_iterations $setup_repair_iterations -max_utilization [repair_limit] -skip_last_gasp
  if {$route_hold_repair} {
    unset_case_analysis [get_ports $test_ports]
    derate_lane_arcs
    hold_cells_free
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
      -max_utilization [repair_limit] -allow_setup_violations -max_passes 100000
    reset_lane_arcs
    hold_cells_barred
    set_case_analysis 0 [get_ports $test_ports]
  } else {
    utl::warn FLW 154 "hold is not repaired on the global route"
  }
  global_route -start_incremental
  detailed_placement -max_displacement $legalize_reach
  global_route -end_incremental {*}$incremental_args
}

# TRIM ON THE ROUTE
# The clock gates' chains and the lanes' feeds, set on the placement's
# parasitics, are trimmed again on the route's (flow/early_clocks.tcl). It
# comes after the repairs: a repair after it stopped with EST-0104
# (inconsistent parasitics state, run 42).
if {$design eq "sqrd" && $route_retrim} {
  source [file join [file dirname [info script]] early_clocks.tcl]
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {[retrim_on_route]} {
    detailed_placement -max_displacement $legalize_reach
  }
  global_route -end_incremental {*}$incremental_args
}

# FULL ROUTE
# The repairs' incremental routes kept their overflow, so every net is
# routed again here, and an overflow left after this route stops the stage.
if {$route_full_reroute && !$route_trial} {
  global_route -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build/logs/5_1_final_congestion.rpt
  estimate_parasitics -global_routing
  if {$design eq "sqrd"} {
    report_clock_layers "full route" $clock_layer_report_um
  }
}
# TRIM AFTER THE FULL ROUTE
# The full route moves the tree's wires again: on run 60 the free
# registers' mean went from 620.0 ps on the repairs' routes to 680.7 ps on
# the full route, and the gates and lanes trimmed before it came 50 to 76
# ps before their aim. With route_final_retrim the trim runs again on the
# full route's parasitics, and only the chains' nets are routed again.
if {$design eq "sqrd" && $route_retrim} {
  estimate_parasitics -global_routing
  if {$route_full_reroute && !$route_trial && $route_final_retrim} {
    global_route -start_incremental
    if {[retrim_on_route]} {
      detailed_placement -max_displacement $legalize_reach
    }
    global_route -end_incremental {*}$incremental_args
    estimate_parasitics -global_routing
    report_clock_layers "after the final trim" $clock_layer_report_um
  }
  retrim_on_route 0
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
