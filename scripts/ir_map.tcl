source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "IR FAIL: $message"
  exit 1
}

proc normal_name {name} {
  return [string map {\\ {} . /} $name]
}

# INPUTS
set odb $build/6_final.odb
if {[info exists ::env(IR_ODB)]} {
  set odb $::env(IR_ODB)
}
set activity $build/power/workload
if {[info exists ::env(IR_ACTIVITY)]} {
  set activity $::env(IR_ACTIVITY)
}
set bump_file flow/bumps.csv
if {[info exists ::env(IR_BUMPS)]} {
  set bump_file $::env(IR_BUMPS)
}
set lane_report build/signoff/sqrd_lane/report.json
if {[info exists ::env(IR_LANE_REPORT)]} {
  set lane_report $::env(IR_LANE_REPORT)
}
foreach needed [list $odb $activity/activity.tsv $activity/access_rates.csv $bump_file $lane_report] {
  if {![file exists $needed]} {
    fail "$needed does not exist"
  }
}

# LIBERTY, TYPICAL CORNER
# Power is taken at the typical corner, whose supply is the 0.7 V that the
# drop limit refers to.
source $platform/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavor}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_TT_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavor}_TT_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_TT_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$factor_master.lib
read_liberty $platform/lib/NLDM/$history_master.lib
set supply_volts 0.7

# DESIGN AND WIRES
# The layer resistances are the flow's, M8 and M9 included, because the
# solver takes them from the parasitics estimate.
read_db $odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
read_sdc constraints/sqrd_func.sdc

# Before the tree is built a clock net drives thousands of pins, and its
# propagated slew would inflate every register's clock power.
if {![info exists ::env(IR_IDEAL_CLOCKS)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# BUMPS
# A source is the pad's square, and the solver feeds the net at every node
# of its top layer inside it, which are points on the M9 straps of the
# bump's own net.
set out $build/ir
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($bump_pad * $dbu / 2)}]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set source_file($net) [open $out/$net.vsrc w]
  set bump_count($net) 0
}
set channel [open $bump_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> net x y]} continue
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set landed 0
  foreach strap $straps($net) {
    lassign $strap left bottom right top
    if {$left < $center_x + $half && $right > $center_x - $half &&
        $bottom < $center_y + $half && $top > $center_y - $half} {
      incr landed
    }
  }
  if {$landed == 0} {
    fail "the $net bump at ($x, $y) lands on no M9 strap of $net"
  }
  puts $source_file($net) "$x, $y, $bump_pad, [expr {$net eq "VDD" ? $supply_volts : 0}]"
  incr bump_count($net)
}
close $channel
foreach net {VDD VSS} {
  close $source_file($net)
  if {$bump_count($net) == 0} {
    fail "$bump_file has no $net bump"
  }
}

# ACTIVITY
# Net names of the netlist join a generate block to its instance with a
# dot, where the simulation has one more scope, so both sides are compared
# with every dot read as a divider.
set channel [open $activity/activity.tsv]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign [split $line \t] name density duty
  set simulated([normal_name $name]) [list $density $duty]
}
close $channel

set annotated 0
set net_count 0
foreach net [get_nets *] {
  incr net_count
  set key [normal_name [get_full_name $net]]
  if {![info exists simulated($key)]} continue
  lassign $simulated($key) density duty
  foreach pin [sta::net_driver_pins $net] {
    sta::set_power_pin_activity $pin $density $duty
    set driven([get_full_name $pin]) 1
  }
  incr annotated
}

# A flip-flop's output net is mostly anonymous, but the cell keeps the
# register's name with a suffix for its type, such as value[3]$_DFF_P_.
# QN carries the inverse, so its duty is turned over.
set register_outputs [all_registers -edge_triggered -output_pins]
set covered 0
foreach pin $register_outputs {
  if {[info exists driven([get_full_name $pin])]} {
    incr covered
    continue
  }
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} [get_full_name [get_cells -of_objects $pin]] -> register]} continue
  set key [normal_name $register]
  if {![info exists simulated($key)]} continue
  lassign $simulated($key) density duty
  if {[get_property $pin lib_pin_name] eq "QN"} {
    set duty [expr {1.0 - $duty}]
  }
  sta::set_power_pin_activity $pin $density $duty
  incr covered
}
set register_share [expr {100.0 * $covered / max(1, [llength $register_outputs])}]
puts [format "ACTIVITY %d of %d nets from the simulation, %.1f%% of %d register outputs" \
  $annotated $net_count $register_share [llength $register_outputs]]

# The other registers take the activity that the timer propagates from
# their inputs. Too few matches means the simulation does not fit this
# netlist.
if {$register_share < 50.0} {
  fail "only [format %.1f $register_share]% of the register outputs have simulated activity"
}

# POWER
set scene [sta::cmd_scene]
report_power > $activity/power.rpt
set design [sta::design_power $scene]
set group_names {total sequential combinational clock macro pad}

# MACROS
# A macro's own figure replaces its Liberty power. Each figure is idle power
# plus active power times the access rate, in mW.
set macro_figures [dict create $factor_master {0.3 5.7} $history_master {0.3 2.7}]
set channel [open $activity/access_rates.csv]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#" || $line eq "macro,rate"} continue
  lassign [split $line ,] name rate
  set access_rate([normal_name $name]) $rate
}
close $channel

# HARDENED LANES
# A lane draws the power of its own sign-off run on the workload. MBIST
# starts only with the engine idle and holds the ports, so the lanes get no
# operation, but their clock still runs up to the lane's clock gates.
# IR_LANE_IDLE therefore keeps the lane's clock and register power at the
# workload's rate and drops only its logic, which errs high.
set channel [open $lane_report]
set lane_text [read $channel]
close $channel
set lane_parts {power_mw}
if {[info exists ::env(IR_LANE_IDLE)]} {
  lappend lane_parts combinational_power_mw
}
foreach part $lane_parts {
  if {![regexp "\"$part\": *(\[0-9.eE+-\]+)" $lane_text -> lane_figure($part)]} {
    fail "$lane_report has no $part"
  }
}
set lane_mw $lane_figure(power_mw)
if {[info exists ::env(IR_LANE_IDLE)]} {
  set lane_mw [expr {$lane_mw - $lane_figure(combinational_power_mw)}]
}

set macros {}
set lanes {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} continue
  set name [normal_name [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    set liberty [lindex [sta::instance_power $cell $scene] 3]
    lappend lanes [list $inst $name $master [expr {$liberty * 1e3}] $lane_mw]
    continue
  }
  if {![info exists access_rate($name)]} {
    fail "no access rate for the macro $name"
  }
  if {![dict exists $macro_figures $master]} {
    fail "no power figure for the macro master $master"
  }
  lassign [dict get $macro_figures $master] idle active
  set liberty [lindex [sta::instance_power $cell $scene] 3]
  set own [expr {$idle + $active * $access_rate($name)}]
  lappend macros [list $inst $name $master $access_rate($name) [expr {$liberty * 1e3}] $idle $active $own]
}
if {![llength $macros]} {
  fail "$odb holds no macro"
}
set lane_count [expr {[llength $north_lanes] + [llength $south_lanes]}]
if {[llength $lanes] != $lane_count} {
  fail "$odb holds [llength $lanes] instances of $lane_master, not $lane_count"
}

set channel [open $activity/power.tsv w]
puts $channel "# generated by scripts/ir_map.tcl from $odb and $activity/activity.tsv, typical corner, in mW"
puts $channel [join {kind name master rate liberty_mw idle_mw active_mw figure_mw} \t]
foreach group $group_names index {0 1 2 3 4 5} {
  puts $channel [join [list group $group - - [format %.4f [expr {[lindex $design [expr {4 * $index + 3}]] * 1e3}]] - - -] \t]
}
foreach macro $macros {
  lassign $macro inst name master rate liberty idle active own
  puts $channel [join [list macro $name $master $rate [format %.4f $liberty] $idle $active [format %.4f $own]] \t]
}
foreach lane $lanes {
  lassign $lane inst name master liberty own
  puts $channel [join [list lane $name $master - [format %.4f $liberty] - - [format %.4f $own]] \t]
}
close $channel

set logic_mw [expr {([lindex $design 3] - [lindex $design 19]) * 1e3}]
set macro_mw 0.0
foreach macro $macros {
  set macro_mw [expr {$macro_mw + [lindex $macro 7]}]
}
set lanes_mw [expr {[llength $lanes] * $lane_mw}]
puts [format "POWER logic %.2f mW, macros by access rate %.2f mW, lanes %.2f mW (%.2f mW each from %s), total %.2f mW" \
  $logic_mw $macro_mw $lanes_mw $lane_mw $lane_report [expr {$logic_mw + $macro_mw + $lanes_mw}]]
if {[info exists ::env(IR_POWER_ONLY)]} {
  exit 0
}

# INSTANCE CURRENTS
# The solver adds a given power to the timer's own power of the instance.
# So every cell gets a quarter of its own power on top, and every macro and
# lane the difference between 1.25 times its figure and its Liberty power.
# The solver feeds an instance's current to one node linked to every shape
# of its supply pin, which for a lane are its twelve M7 straps.
set scale 1.25
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set watts [lindex [sta::instance_power $cell $scene] 3]
  psm::set_inst_power $inst $scene [expr {($scale - 1.0) * $watts}]
}
foreach macro $macros {
  lassign $macro inst name master rate liberty idle active own
  psm::set_inst_power $inst $scene [expr {($scale * $own - $liberty) * 1e-3}]
}
foreach lane $lanes {
  lassign $lane inst name master liberty own
  psm::set_inst_power $inst $scene [expr {($scale * $own - $liberty) * 1e-3}]
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}

# WORST DROP
# VDD drops below the supply and VSS rises above ground, at every cell pin.
set worst_pct 0.0
foreach net {VDD VSS} {
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set worst($net) 0.0
  set where($net) ""
  set pins 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst($net)} {
      set worst($net) $drop
      set where($net) "$instance ($x, $y)"
    }
    incr pins
  }
  close $channel
  if {$pins == 0} {
    fail "the solver gave no pin voltages for $net"
  }
  set percent [expr {100.0 * $worst($net) / $supply_volts}]
  set worst_pct [expr {max($worst_pct, $percent)}]
  puts [format "DROP %s %.2f mV, %.3f%% of %.2f V, at %s, %d bumps, %d pins" \
    $net [expr {$worst($net) * 1e3}] $percent $supply_volts $where($net) $bump_count($net) $pins]
}

# MAP
set die [$block getDieArea]
exec python3 scripts/ir_picture.py --vdd $out/VDD.voltage.csv --vss $out/VSS.voltage.csv \
  --supply $supply_volts --width [expr {[$die dx] / double($dbu)}] --height [expr {[$die dy] / double($dbu)}] \
  --bumps $bump_file --out $out/ir_map.png >@ stdout 2>@ stderr

# VERDICT
if {$worst_pct > 3.0} {
  fail [format "worst drop %.3f%% at %.2f times the workload's power, above 3%%" $worst_pct $scale]
}
puts [format "IR PASS: worst drop %.3f%% at %.2f times the workload's power, map in %s" $worst_pct $scale $out/ir_map.png]
