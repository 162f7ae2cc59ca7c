# ECO, THRESHOLD-VOLTAGE SWAPS
# Applies the swaps that flow/eco.tcl found to the routed database in a
# session with neither the resizer nor the global router at work, checks
# that no net lost its wire, and writes the ECO's database.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco.odb"}]
read_db $build/$eco_input
prepare_design

proc unwired {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
proc wire_entries {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr total [[$net getWire] count] }
  }
  return $total
}
set unwired_before [unwired]
set entries_before [wire_entries]

set block [ord::get_db_block]
set file [open $build/eco_swaps.txt]
set applied 0
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 212 "cannot swap $name to $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 213 "$name: $master_name has another width"
  }
  $inst swapMaster $master
  incr applied
}
close $file
set unwired_after [unwired]
set entries_after [wire_entries]
utl::info FLW 214 "$applied swaps applied; nets without wires $unwired_before before, $unwired_after after; wire entries $entries_before before, $entries_after after"
if {$unwired_after != $unwired_before || $entries_after != $entries_before} {
  utl::error FLW 215 "the swaps changed the routed wires"
}

# The database is written before the extraction, which rewrites the wires
# it reads: written after it, lane run 37's database kept every net's wire
# but u_sequencer/_2152_ had 43 wire entries against 228, and sign-off's
# routing check found about 25,000 markers, as on run 30.
write_db $build/$eco_output
extract_routed
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]
utl::info FLW 193 "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
