source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_2_scan_stitch.odb
prepare_design
read_constraints $function_sdc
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
  if {[[$inst getMaster] getName] ni [list $factor_master $history_master]} continue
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

# THE TOP'S CLOCK GATES
# The top's own gates keep the RTL's ICGx1. One with a wide tree drives a
# long wire to the tree's first buffer: the factor store's gate for the
# capture and write registers (design review row 42) read 634 ps of slew
# and 349 ps of delay at SS on run 56's tree (262 and 205 ps at FF), its
# registers came 246 ps after the aim at SS, and 3,149 of the tree stage's
# 9,798 hold buffers went onto the capture registers' inputs. A gate with
# at least tree_gate_min_registers registers is sized to tree_gate_master
# (and placed beside its tree's root once the tree is built, in the flow's
# tree stage). The lane (signed off at lane run 49) keeps its gates as they are.
set tree_gate [[ord::get_db] findMaster $tree_gate_master]
set tree_gates 0
foreach inst [expr {$design eq "sqrd" ? [[ord::get_db_block] getInsts] : {}}] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { incr sinks }
  }
  if {$sinks < $tree_gate_min_registers} continue
  utl::info FLW 255 "[$inst getName]: $sinks sinks, sized to $tree_gate_master"
  $inst swapMaster $tree_gate
  incr tree_gates
}
utl::info FLW 256 "$tree_gates of the top's clock gates sized to $tree_gate_master"

# MACRO CLOCK PINS
# Even sized, the gate's 85 um of wire left 208 ps of slew at the macro's
# clock pin at SS (run 32), where sign-off's clock-pin limit is 60 ps at TT.
# A clock buffer at the pin drives it, and the gate drives the buffer. The
# cells off the rows below take it to the nearest row beside the pin.
set pin_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set pin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni [list $factor_master $history_master]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set buffer [odb::dbInst_create [ord::get_db_block] $pin_buffer_master "[$inst getName]_clock_pin_buffer"]
  set fed [odb::dbNet_create [ord::get_db_block] "[$inst getName]_clock_pin"]
  $fed setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $fed
  $pin connect $fed
  # Beside the pin, off the macro's edge that holds it (a mirrored macro
  # has its pins on its east edge).
  set box [$pin getBBox]
  set outline [$inst getBBox]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - 2 * [$pin_buffer_master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + [$pin_buffer_master getWidth]}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  incr pin_buffers
}
utl::info FLW 204 "$pin_buffers clock buffers at the macros' clock pins"

# CELLS OFF THE ROWS
# Global placement leaves a few hundred cells of the macro wrappers on top
# of the macro rows, beside the far end of a pin edge. Legalisation moved
# them up to 90 um, to whichever rows were nearest (the band, the corner
# below H or the east end), after repair had buffered their nets, and left
# one wrapper's select net with 680 ps of slew. Each such cell is moved
# first, in its own column, to the nearest row above or below it.
set block [ord::get_db_block]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set index [lsearch -bisect -integer $row_bottoms $y]
  set placed 0
  if {$index >= 0} {
    foreach span [dict get $row_spans [lindex $row_bottoms $index]] {
      lassign $span low high top
      if {$x >= $low && $x < $high && $y < $top} { set placed 1 }
    }
  }
  if {$placed} continue

  set target ""
  set below $index
  set above [expr {$index + 1}]
  while {$target eq "" && ($below >= 0 || $above < [llength $row_bottoms])} {
    foreach candidate [list $below $above] {
      if {$candidate < 0 || $candidate >= [llength $row_bottoms]} continue
      set bottom [lindex $row_bottoms $candidate]
      foreach span [dict get $row_spans $bottom] {
        lassign $span low high
        if {$x >= $low && $x < $high} {
          if {$target eq "" || abs($bottom - $y) < abs($target - $y)} { set target $bottom }
        }
      }
    }
    incr below -1
    incr above
  }
  if {$target ne ""} {
    $inst setLocation $x $target
    incr moved
    set farthest [expr {max($farthest, abs($target - $y))}]
  }
}
utl::info FLW 143 "$moved cells moved off the macro rows, at most [ord::dbu_to_microns $farthest] um"

# LEGALISATION
# Cells are legalised before repair, so that repair buffers each net with
# its loads where they stay. A repair buffer can land in a macro channel,
# which has no rows, farther from the nearest free site than the default
# search reaches.
detailed_placement -max_displacement $legalize_reach

# REPAIR
# repair_design leaves nets under case analysis alone, which would leave the
# scan enable driving every flip-flop from one buffer. The two test controls
# are freed for the repair and held again afterwards. Repair buffers on
# long wires land on the macros too, so a second round repairs the nets
# whose buffers legalisation moved.
foreach round {1 2} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports $test_ports]
  repair_design
  set_case_analysis 0 [get_ports $test_ports]
  detailed_placement -max_displacement $legalize_reach
}
global_connect
check_supplies
write_db $build/3_3_repair_design.odb

# SETUP REPAIR
# Repair runs on the functional mode with ideal clocks and no margin. The
# worst endpoints after the tree are set by gated-branch latency, which this
# stage cannot see, so a margin here would buy area on paths that the tree
# changes anyway. The last-gasp pass over every endpoint is skipped, because
# at this size it takes longer than the rest of the repair.
estimate_parasitics -placement
utl::info FLW 144 "before setup repair"
report_worst_slack -max
report_tns
utl::info FLW 145 "[sta::endpoint_violation_count max] setup endpoints failing"
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns \
  -max_iterations $setup_repair_iterations -max_utilization [repair_limit] \
  -skip_last_gasp -verbose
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
utl::info FLW 145 "[sta::endpoint_violation_count max] setup endpoints failing"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/3_place.odb
