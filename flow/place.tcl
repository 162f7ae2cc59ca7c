source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_3_scan_swap.odb
prepare_design
read_constraints constraints/sqrd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, and insert_buffer
# crashes on this flat database, so the two test controls get their buffers
# by hand.
remove_buffers
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port}_input_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}
global_connect

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
global_placement -timing_driven -density $place_density
write_db $build/3_1_global_place.odb

source [file join [file dirname [info script]] scan_stitch.tcl]
check_constrained

# REPAIR
# repair_design leaves nets under case analysis alone, which would leave the
# scan enable driving every flip-flop from one buffer. The two test controls
# are freed for the repair and held again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
check_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 140 "$violations placement violations"
}
check_macros

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/3_place.odb
