# ECO
# The last repairs on the routed database, before the fill. By default
# (eco_route 0) only threshold-voltage swaps, to eco_setup_margin: this
# session finds them and flow/eco_apply.tcl applies them to the routed
# database in a session of its own. With eco_route 1 (or ECO_ROUTE=1),
# design, setup and hold repair, and only the nets whose pins changed or
# moved are routed again: the lane's second pass (lane run 38, run record
# of the lane ECO).
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
# ECO_INPUT and ECO_OUTPUT name the databases of a second pass, which
# repairs on the routed result of the first with the flow's extraction.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_3_eco.odb"}]
# ECO_ROUTE overrides the setting for one run.
if {[info exists ::env(ECO_ROUTE)]} {
  set eco_route $::env(ECO_ROUTE)
}
if {[info exists ::env(ECO_REPAIRS)]} {
  set eco_repairs $::env(ECO_REPAIRS)
}
read_db $build/$eco_input
prepare_design

# PARASITICS
# Sign-off's own extraction of the routed database when ECO_SPEF names its
# folder (SS.spef and FF.spef), the flow's extraction otherwise. The
# constraints are read after them, so that the port budgets' reference pin
# is chosen on the routed clock, as in sign-off.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF)/FF.spef
} else {
  extract_routed
}
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]
utl::info FLW 190 "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# NET SIGNATURES
# A net whose pins change or move loses its wires, so that detailed route
# routes it again. The rest keep theirs.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# SLEW SPLIT
# A net on which a load sees more slew than slew_split_limit on the loaded
# parasitics keeps its nearer half of loads, and the far half moves onto
# buffers placed at their own centroid, one for each slew_split_group
# loads. The register file's read selects were resistive rather than
# overloaded (lane run 38: 9.8 ps at a BUFx16f, 344 ps at the far loads),
# which repair_design on the wire load model left alone.
proc split_slow_nets {limit group buffer} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
  }
  set count 0
  foreach name $nets {
    set dbnet [$block findNet $name]
    if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach load $loads {
      lassign $load iterm x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    # the nearer half stays on the driver
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set far [lsort -real -index 2 $far]
    for {set start 0} {$start < [llength $far]} {incr start $group} {
      set members [lrange $far $start [expr {$start + $group - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach member $members {
        lassign $member distance iterm x y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set cx [expr {double($sx) / [llength $members] / $dbu}]
      set cy [expr {double($sy) / [llength $members] / $dbu}]
      insert_buffer -buffer_cell $buffer -net $name -load_pins $pins -location [list $cx $cy] -buffer_name slew_split_$count -net_name slew_split_net_$count
      incr count
    }
    utl::info FLW 195 "net $name: [llength $far] of [llength $loads] loads moved onto buffers"
  }
  utl::info FLW 196 "$count buffers split [llength $nets] resistive nets"
  return $count
}

# THRESHOLD VOLTAGES ONLY
# With eco_route 0 the ECO only swaps cells for their twins of another
# threshold voltage, which have the same outline and pins, and adds, moves
# and reconnects nothing, so every wire stays. The platform's Liberty has no
# footprints, so sizing within a footprint would also have sized up.
# Threshold-voltage swaps change no wire, so the router does not run.
if {!$eco_route} {
  utl::warn FLW 208 "the ECO swaps threshold voltages only: no buffer, no move, no routing"
  set widths [dict create]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
    dict set masters [$inst getName] [$inst getMaster]
  }
  # The global router follows every swap. Without an incremental session
  # it crashed on the first (addDirtyNet, also with no layers set up), and
  # with one the repair's updates took the wires off the nets of the
  # swapped cells (lane run 36: 1,450 nets without wires against 289). A
  # plain swap of the database's master keeps them (u_sequencer/_5633_:
  # 228 wire entries on its net before and after). So this session only
  # finds the swaps and writes them down, and a session of its own applies
  # them to the routed database (flow/eco_apply.tcl).
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns \
    -max_iterations $setup_repair_iterations -skip_last_gasp
  # HOLD GUARD
  # Faster twins shorten hold paths too: run 36's swaps took hold at FF
  # from -0.5 to -24.4 ps. A swapped cell with a pin whose hold slack is
  # under the hold margin, with the test controls free, gets its own
  # master back, until none is left.
  unset_case_analysis [get_ports $test_ports]
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    set back 0
    foreach inst [$block getInsts] {
      set original [dict get $masters [$inst getName]]
      if {$original eq [$inst getMaster]} continue
      set worst 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
      }
      if {$worst < $hold_margin} {
        $inst swapMaster $original
        incr back
      }
    }
    utl::info FLW 210 "hold guard pass $pass: $back cells given their own threshold voltage back"
    if {!$back} break
  }
  set_case_analysis 0 [get_ports $test_ports]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $widths [$inst getName]] || [dict get $widths [$inst getName]] != [[$inst getMaster] getWidth]} {
      utl::error FLW 209 "[$inst getName] was added or changed its width in the ECO"
    }
  }
  set swaps [open $build/eco_swaps.txt w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
      puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
      incr count
    }
  }
  close $swaps
  utl::info FLW 211 "$count threshold-voltage swaps written to $build/eco_swaps.txt"
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] \
    [file join [file dirname [info script]] eco_apply.tcl] >@ stdout 2>@ stderr
  exit
} else {

  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # REPAIR
  # The design, setup and hold repairs of the route stage, on the extracted
  # parasitics, within the same utilization limit.
  remove_fillers
  global_route -start_incremental
  set before [net_signatures]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  # The test controls are freed for the design repair as at the tree: under
  # case analysis their nets were left as they were, and cg_test kept 424 ps
  # of slew on 81 of the register file's clock gates (lane run 30).
  utl::info FLW 197 "routed ECO repairs: $eco_repairs"
  if {"split" in $eco_repairs} {
    split_slow_nets $slew_split_limit $slew_split_group $slew_split_buffer
  }
  unset_case_analysis [get_ports $test_ports]
  if {"design" in $eco_repairs} {
    repair_design
  }
  set_case_analysis 0 [get_ports $test_ports]
  # Gate cloning left a clone's net without a global route in the lane's
  # third pass (RSZ-0074), so a pass after the first routed one skips it.
  if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns \
      -max_iterations $setup_repair_iterations -max_utilization [repair_limit] -skip_last_gasp \
      {*}[expr {"split" in $eco_repairs ? "-skip_gate_cloning" : ""}]
  }
  unset_case_analysis [get_ports $test_ports]
  if {"hold" in $eco_repairs} {
    derate_lane_arcs
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
      -max_utilization [repair_limit] -allow_setup_violations -max_passes 100000
    reset_lane_arcs
  }
  set_case_analysis 0 [get_ports $test_ports]
  # Cells that the repairs neither added nor resized are locked while the
  # new and resized ones are legalized, so that only their nets lose wires.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 194 "[llength $locked] unchanged cells locked for legalization"
  detailed_placement -max_displacement $eco_legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  set after [net_signatures]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict exists $after $name] &&
        [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  utl::info FLW 191 "$changed nets changed and routed again"
  
  # ROUTE
  global_route -end_incremental -congestion_iterations $congestion_iterations
  detailed_route -droute_end_iter [expr {$route_rounds - 1}] -drc_report_iter_step 1 \
    -output_drc $build/logs/[file rootname $eco_output]_drc.rpt -verbose 1
  global_connect
  # Padding guides placement only, and the hold buffers that the route
  # stage put beside padded register file cells fail its check (lane run
  # 38), so it is cleared ahead of the check, as in the fill.
  set_placement_padding -global -left 0 -right 0
  if {$design eq "sqrd_lane"} {
    set_placement_padding -instances [get_cells u_regfile/*] -left 0 -right 0
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations > 0} {
    utl::error FLW 192 "$violations placement violations after the ECO"
  }
}

# REPORTS
# The database is written before the extraction, which rewrites the wires
# it reads (flow/eco_apply.tcl).
write_db $build/$eco_output
extract_routed
utl::info FLW 193 "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
