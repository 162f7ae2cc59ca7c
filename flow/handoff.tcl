# Each corner's timing view is written in a session of its own. With both
# corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top level.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set source_db [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$build/6_final.odb"}]
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$build/handoff"}]
file mkdir $out
read_db $source_db
prepare_design

# PARASITICS
if {[info exists ::env(HANDOFF_PLACED)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${design}_$corner.spef
}

# CONSTRAINTS
# The views are written without the SDC's driving cell on the inputs, since
# the timing model would add the clock port's driver to every arc.
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/${design}_func.sdc
}
set_drive 0 [all_inputs]

# The lane's view serves every mode of the top, so the scan enable and the
# clock gates' test enable are freed and the scan inputs keep their setup
# arcs. The top's function and BIST constraints hold them off again.
if {$design eq "sqrd_lane" && ![info exists ::env(HANDOFF_PLACED)]} {
  unset_case_analysis [get_ports $test_ports]
  unset_path_exceptions -setup -to [get_pins -hierarchical */SI]
}

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}
