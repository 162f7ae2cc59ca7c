set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
read_db $build/[expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "5_3_eco.odb"}]
prepare_design

# FILL
# Only fillers go in after routing. Decap cells carry metal that can break
# spacing to the routed wires, and the static drop needs none.
# The cells come in three flavors, and the placer fills each flavor's
# implant with fillers of its own. Padding guides placement only. Hold
# buffers that global route's repair put beside padded register file cells
# would fail the padding check, so the padding is cleared ahead of the
# fill, which then takes the gaps.
set_placement_padding -global -left 0 -right 0
if {$design eq "sqrd_lane"} {
  set_placement_padding -instances [get_cells u_regfile/*] -left 0 -right 0
}
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_supplies
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  utl::error FLW 160 "$violations placement violations after fill"
}

# REPORTS
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]
report_design_area
report_worst_slack -max
report_worst_slack -min

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
