source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_2_scan_stitch.odb
prepare_design
read_constraints constraints/sqrd_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# MACRO CLOCK GATES
# A macro's clock pin is at the end of its pin edge farthest from the band,
# so its gate drives about 85 um of wire. ICGx1 gave 600 ps of slew there,
# and hold repair then padded every macro input for the late clock. The
# gates are on the don't-use list, so they are sized here.
set gate_master [[ord::get_db] findMaster $macro_gate_master]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set driver [$net getFirstOutput]
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 141 "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  $gate swapMaster $gate_master
  incr sized
}
utl::info FLW 142 "$sized macro clock gates sized to $macro_gate_master"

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
# A repair buffer can land in a macro channel, which has no rows, farther
# from the nearest free site than the default search reaches.
detailed_placement -max_displacement $legalize_reach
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
