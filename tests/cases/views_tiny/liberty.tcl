# Liberty views of the tiny design, one a session, from the SDC without its
# driving cells as flow/handoff.tcl writes them. tests/checks/test_check_views.py
# runs this with TINY_VIEW set to lane, then func and shift.
set here [file dirname [file normalize [info script]]]
set out $::env(TINY_OUT)
set view $::env(TINY_VIEW)
set kit [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7/lib/NLDM]

foreach flavor {RVT LVT} {
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
}
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
if {$view eq "lane"} {
  set design sqrd_lane
  set sdc $here/sqrd_lane_func.sdc
  set name sqrd_lane_slow
} else {
  read_liberty $out/sqrd_lane_slow.lib
  set design sqrd
  set sdc $here/sqrd_$view.sdc
  set name sqrd_${view}_slow
}
read_verilog $here/$design.v
link_design $design
read_spef $here/${design}_slow.spef

rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_of_sdc
proc ::sta::set_drive_cell_cmd {args} {}
read_sdc $sdc
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_of_sdc ::sta::set_drive_cell_cmd

# The lane's view serves every mode of the top.
if {$view eq "lane"} {
  unset_case_analysis [get_ports cg_test]
}
write_timing_model -library_name $name -cell_name $design $out/$name.lib
