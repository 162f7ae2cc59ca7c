source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_place.odb
prepare_design

# QUICK GLOBAL ROUTE
# The platform's 0.25 reduction on every layer and only five rounds of
# overflow repair, so the overflow it reports is an upper bound taken before
# the tree is built.
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $build/congestion.rpt
