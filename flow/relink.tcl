source [file join [file dirname [info script]] setup.tcl]

# LANE ABSTRACT
# A database keeps the lane abstract that its floorplan read. A top laid out
# on the lane's early views carries their obstructions, which cover the
# lane's whole face, so the final database is read back from its DEF with
# the routed lane's abstract, which sign-off compares with the layout.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$factor_master.lef
read_lef $platform/lef/$history_master.lef
read_lef $lane_views/$lane_master.lef
read_def $build/6_final.def

set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} { incr lanes }
}
if {$lanes != [llength $lane_stack]} {
  utl::error FLW 270 "$lanes lanes in the final DEF, [llength $lane_stack] expected"
}
utl::info FLW 271 "[llength [$block getInsts]] instances and [llength [$block getNets]] nets read back with [file normalize $lane_views/$lane_master.lef]"
# A DEF carries no routing layer settings, which the floorplan check
# reads from the database (run 62: "routes signals on M2-none").
set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $build/6_final.odb
