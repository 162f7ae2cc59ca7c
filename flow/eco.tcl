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
# ECO_SESSION splits the routed form in two sessions: "repair" stops after
# the incremental global route and writes the repaired database, "route"
# reads it and runs the detailed route under jemalloc. On the top, repairs
# in a jemalloc session left wires on freed memory, which the global router
# or the detailed router then read (run record of the top's routed ECO).
set eco_session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : ""}]
if {$eco_session ni {"" repair route}} {
  utl::error FLW 240 "ECO_SESSION must be repair or route, not '$eco_session'"
}
set eco_repaired $build/[file rootname $eco_output]_repaired.odb
if {$eco_session eq "route"} {
  if {!$eco_route} {
    utl::error FLW 241 "ECO_SESSION route needs the routed form (eco_route 1)"
  }
  read_db $eco_repaired
} else {
  read_db $build/$eco_input
}
prepare_design

# PARASITICS
# Sign-off's own extraction of the routed database when ECO_SPEF names its
# folder (SS.spef and FF.spef), the flow's extraction otherwise. The
# constraints are read after them, so that the port budgets' reference pin
# is chosen on the routed clock, as in sign-off.
if {$eco_session ne "route"} {
  if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF)/SS.spef
    read_spef -corner fast $::env(ECO_SPEF)/FF.spef
  } else {
    extract_routed
  }
}
set ::clock_tree_built 1
read_constraints $function_sdc
set_propagated_clock [all_clocks]
if {$eco_session ne "route"} {
  utl::info FLW 190 "before the ECO"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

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
    # A hierarchical netlist names a net by the module that holds it, so the
    # database net is taken from the pin.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $nets $name] < 0} { lappend nets $name }
  }
  set count 0
  set split 0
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
    incr split
  }
  utl::info FLW 196 "$count buffers split $split of [llength $nets] resistive nets"
  return $count
}

# CLOCK LEAF SPLIT
# A leaf of the tree whose registers stand in a long column (the ingest's
# input registers along the west edge: 24 sinks over 126 um, 87.6 ps of
# slew at TT against 60 ps in run 52, 94.7 ps at SS) gets a twin of its
# buffer, fed from the same net and placed at the far half's centroid,
# which takes the far half of the sinks. Both halves keep the same number
# of stages, so the latency changes only by the lighter load. Only
# flip-flop sinks move: a buffer, inverter or clock gate on the same net
# stays on the original buffer, since moving it would move a whole branch
# (the lane's leaf in u_cordic/g_rotate[8] drives 7 registers and one
# buffer, 60.59 ps at TT against the clocks limit of 60 ps in lane run 62's
# third pass). A net with fewer than 4 flip-flop sinks is left alone.
proc split_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    if {$worst <= $limit} continue
    set input [[$buffer findITerm A] getNet]
    lassign [$driver getAvgXY] ok dx dy
    set ranked {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -real -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set sx 0
    set sy 0
    foreach member $far {
      lassign $member distance iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name clock_leaf_split_$count
    set twin [odb::dbInst_create $block [$buffer getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    $twin setLocation [expr {int($sx / [llength $far])}] [expr {int($sy / [llength $far])}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach member $far {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
    utl::info FLW 245 [format "clock net %s: %.1f ps at its far sinks, %d of %d flip-flop sinks moved to %s, %d other sinks kept" \
      [$net getName] $worst [llength $far] [llength $sinks] $name $others]
    incr count
  }
  utl::info FLW 246 "$count clock leaves split"
  return $count
}

source [file join [file dirname [info script]] early_clocks.tcl]

# PORT REGISTERS
# The registers at the ports must clock within sign-off's port skew of
# their mean. In run 52, 19 of 610 were later, up to 182.2 ps after it
# (u_read_port/port_addr[5]), since their leaves of the tree came out late
# on the route. Such a register moves to the leaf on the same clock gate
# (or on the free clock) whose sinks come nearest the mean, within reach
# of it.
# The nearest clock gate above a net and the clock port above that:
# {gate port}, with the port's name as the gate on a free branch.
proc clock_root {net} {
  set gate ""
  while {1} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      return [list [expr {$gate eq "" ? $port : $gate}] $port]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} { set gate [$inst getName] }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
}

proc rehang_port_registers {limit reach {clock clk}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The registers that a data input reaches and that reach an output
  # through logic alone, on one clock, found on the netlist. The clock
  # ports and the test controls are left out.
  set clock_port $clock
  set clock_pins [dict create]
  foreach direction {INPUT OUTPUT} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {$name in $::test_ports || [llength [get_clocks -quiet $name]]} continue
      set nets [list [$bterm getNet]]
      set seen [dict create]
      for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
          dict set seen [$net getName] 1
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {$direction eq "INPUT" && [$iterm isOutputSignal]} continue
            if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
              if {$clock ne $iterm && [regexp {^(DFF|SDF)} [$master getName]]
                  && [lindex [clock_root [$clock getNet]] 1] eq $clock_port} {
                dict set clock_pins [pin_name $clock] $clock
              }
              continue
            }
            foreach other [$inst getITerms] {
              if {[$other getSigType] in {POWER GROUND}} continue
              if {$direction eq "INPUT" && [$other isOutputSignal]} { lappend next [$other getNet] }
              if {$direction eq "OUTPUT" && [$other isInputSignal]} { lappend next [$other getNet] }
            }
          }
        }
        set nets $next
      }
    }
  }
  set arrivals [dict create]
  foreach name [dict keys $clock_pins] {
    set arrival [rise_arrival $name]
    if {$arrival ne ""} { dict set arrivals $name $arrival }
  }
  if {![dict size $arrivals]} {
    utl::error FLW 247 "no port register has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  utl::info FLW 252 [format "all registers' mean clock arrival %.1f ps" [register_mean_arrival]]
  utl::info FLW 248 [format "%d port registers on %s, mean clock arrival %.1f ps" [dict size $arrivals] $clock_port $mean]

  # Leaves: a buffer whose sinks are all flip-flops, with their mean arrival
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0; break }
      lappend sinks [pin_name $iterm]
    }
    if {!$leaf || ![llength $sinks]} continue
    set arrival [mean_of [lrange $sinks 0 3]]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] ok x y
    set root [clock_root $net]
    if {[lindex $root 1] ne $clock_port} continue
    lappend leaves [list $net [lindex $root 0] $arrival $x $y]
  }

  set moved 0
  set rehung [dict create]
  dict for {name arrival} $arrivals {
    set error [expr {$arrival - $mean}]
    if {abs($error) <= $limit} continue
    set iterm [dict get $clock_pins $name]
    set current [$iterm getNet]
    set root [lindex [clock_root $current] 0]
    lassign [$iterm getAvgXY] ok rx ry
    set best ""
    set best_error $error
    foreach leaf $leaves {
      lassign $leaf net leaf_root leaf_arrival x y
      if {$net eq $current || $leaf_root ne $root || $root eq ""} continue
      if {abs($x - $rx) + abs($y - $ry) > $reach * $dbu} continue
      if {abs($leaf_arrival - $mean) < abs($best_error)} {
        set best $net
        set best_error [expr {$leaf_arrival - $mean}]
      }
    }
    if {$best eq "" || abs($best_error) > abs($error) - 10.0} {
      utl::info FLW 249 [format "%s: %+.1f ps from the mean, no nearer leaf within %s um" $name $error $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set rehung $name 1
    utl::info FLW 250 [format "%s: %+.1f ps from the mean, moved to %s (%+.1f ps)" $name $error [$best getName] $best_error]
    incr moved
  }
  utl::info FLW 251 "$moved port registers moved to other leaves"

  # A register left far from the mean gets, with the others of its leaf
  # that are as far, a leaf buffer of its own, fed from the net of the
  # same branch whose loads come nearest the mean less the buffer's delay.
  set groups [dict create]
  dict for {name arrival} $arrivals {
    set error [expr {$arrival - $mean}]
    if {abs($error) <= $limit || [dict exists $rehung $name]} continue
    set iterm [dict get $clock_pins $name]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set master [[ord::get_db] findMaster $::port_leaf_buffer]
  set added 0
  dict for {net_name iterms} $groups {
    set current [$block findNet $net_name]
    set root [lindex [clock_root $current] 0]
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set best ""
    set best_error 1e9
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
      if {[string match port_leaf_* [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] ok x y
      if {abs($x - $cx) + abs($y - $cy) > $::port_leaf_reach * $dbu} continue
      if {[lindex [clock_root $net] 0] ne $root} continue
      set load ""
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} { set load $other; break }
      }
      if {$load eq ""} continue
      set arrival [rise_arrival [pin_name $load]]
      if {$arrival eq ""} continue
      set error [expr {$arrival + $::port_leaf_buffer_ps - $mean}]
      if {abs($error) < abs($best_error)} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq "" || abs($best_error) > $limit} {
      utl::info FLW 253 [format "%d registers of %s: no branch within %s um comes near the mean" [llength $iterms] $net_name $::port_leaf_reach]
      continue
    }
    set name port_leaf_$added
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    utl::info FLW 254 [format "%d registers of %s to %s, fed from %s (%+.1f ps from the mean expected)" \
      [llength $iterms] $net_name $name [$best getName] $best_error]
    incr added
  }
  return [expr {$moved + $added}]
}

# THRESHOLD-VOLTAGE TWINS
# A cell's twin one threshold voltage slower (step 1) or faster (step -1),
# with the same outline, or "" where there is none.
proc vt_twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> base vt]} { return "" }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set twin [[ord::get_db] findMaster $base[lindex $order $index]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  return $twin
}

# The worst slack_max or slack_min over an instance's signal pins. The
# scan pins are left out: with the test controls free, the scan enable's
# setup reads thousands of ps short (lane run 62: -5,671 ps at SE), which
# no function or shift path has.
proc inst_slack {inst property} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    set slack [get_property [get_pins [pin_name $iterm]] $property]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# Hold: each endpoint under vt_hold_target, worst first; the cells of its
# worst path from the launching register on, the capturing register left
# out, each tried at its slower twin, kept where the endpoint gains and
# the cell's setup slack stays over eco_setup_margin.
proc vt_hold_swaps_run {} {
  global vt_hold_swaps vt_hold_target eco_setup_margin
  if {!$vt_hold_swaps} return
  set swapped 0
  set left {}
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $vt_hold_target]
    if {![llength $ends]} break
    set gained 0
    set left {}
    # The paths are read out before any swap, since a swap frees them.
    # The timer's names carry no escapes, the database's do, so the cells
    # go by object.
    set work {}
    foreach path_end $ends {
      set endpoint [get_property $path_end endpoint]
      set end_inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      set cells {}
      foreach point [get_property $path_end points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {$inst ne $end_inst && $inst ni $cells} { lappend cells $inst }
      }
      lappend work [list $endpoint $cells]
    }
    foreach entry $work {
      lassign $entry endpoint cells
      set end_name [get_full_name $endpoint]
      foreach inst [lreverse $cells] {
        set slack [get_property $endpoint slack_min]
        if {![string is double -strict $slack] || $slack >= $vt_hold_target} break
        set master [$inst getMaster]
        set twin [vt_twin $master 1]
        if {$twin eq ""} continue
        $inst swapMaster $twin
        set after [get_property $endpoint slack_min]
        if {[string is double -strict $after] && $after > $slack + 0.05 && [inst_slack $inst slack_max] >= $eco_setup_margin} {
          utl::info FLW 272 [format "%s to %s for hold at %s: %.1f to %.1f ps" [$inst getName] [$twin getName] $end_name $slack $after]
          incr swapped
          incr gained
        } else {
          $inst swapMaster $master
        }
      }
      set slack [get_property $endpoint slack_min]
      if {[string is double -strict $slack] && $slack < $vt_hold_target} {
        lappend left [format "%s %.1f ps" $end_name $slack]
      }
    }
    if {!$gained} break
  }
  utl::info FLW 273 "$swapped cells took a slower threshold voltage for hold; [llength $left] endpoints left under $vt_hold_target ps"
  foreach entry [lrange $left 0 19] { utl::info FLW 274 "hold left: $entry" }
}

# Slew: the loads over vt_slew_limit, and the driver of each net, tried at
# its faster twin (twice at most), kept where the net's worst load slew
# falls and the driver's hold slack stays over vt_hold_target.
proc vt_slew_swaps_run {} {
  global vt_slew_swaps vt_slew_limit vt_hold_target
  if {!$vt_slew_swaps} return
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {![string is double -strict $slew] || $slew <= $vt_slew_limit} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getName] ni $drivers} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  set swapped 0
  set left 0
  foreach name $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst getFirstOutput] getNet]
    for {set step 0} {$step < 2} {incr step} {
      set worst [vt_net_slew $net]
      if {$worst <= $vt_slew_limit} break
      set master [$inst getMaster]
      set twin [vt_twin $master -1]
      if {$twin eq ""} break
      $inst swapMaster $twin
      set after [vt_net_slew $net]
      if {$after < $worst && [inst_slack $inst slack_min] >= $vt_hold_target} {
        utl::info FLW 275 [format "%s to %s for slew on %s: %.1f to %.1f ps" $name [$twin getName] [$net getName] $worst $after]
        incr swapped
      } else {
        $inst swapMaster $master
        break
      }
    }
    if {[vt_net_slew $net] > $vt_slew_limit} {
      incr left
      utl::info FLW 276 [format "slew left on %s: %.1f ps" [$net getName] [vt_net_slew $net]]
    }
  }
  utl::info FLW 277 "[llength $drivers] drivers of loads over $vt_slew_limit ps, $swapped threshold-voltage steps taken, $left nets left over"
}

proc vt_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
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
  # HOLD AND SLEW BY THRESHOLD VOLTAGE
  # The last misses of a routed pass, mended without a wire change: a
  # cell on a path that misses hold by a few ps takes its slower twin
  # where its setup slack stays over eco_setup_margin, and the driver of
  # a load over the slew limit takes its faster twin where its hold slack
  # stays over vt_hold_target (lane run 62: hold -1.5 ps from
  # u_cordic/g_rotate[7] into g_rotate[8], and 337.9 ps at the input of a
  # split buffer, slew_split_07710/A, in its sign-off). With the test
  # controls free, as for the hold guard.
  if {$vt_hold_swaps || $vt_slew_swaps} {
    unset_case_analysis [get_ports $test_ports]
    vt_hold_swaps_run
    vt_slew_swaps_run
    set_case_analysis 0 [get_ports $test_ports]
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
}
if {$eco_route && $eco_session ne "route"} {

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
  if {"clock" in $eco_repairs || "leaves" in $eco_repairs} {
    split_clock_leaves $clock_split_limit
  }
  if {"clock" in $eco_repairs} {
    rehang_port_registers $port_skew_aim $port_rehang_reach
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
    hold_cells_free
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
      -max_utilization [repair_limit] {*}[expr {$eco_hold_over_setup ? "-allow_setup_violations" : ""}] \
      -max_passes 100000
    reset_lane_arcs
    hold_cells_barred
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
  # Around the locked cells a crowded spot may have no free site within the
  # reach: 50 of run 52's 5,060 hold buffers found none within 10 um. Those
  # then go as far as eco_legalize_far.
  if {[catch {detailed_placement -max_displacement $eco_legalize_reach} message]} {
    utl::warn FLW 243 "legalization within $eco_legalize_reach um failed ($message), again within $eco_legalize_far um"
    detailed_placement -max_displacement $eco_legalize_far
  }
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
  # The two-session form routes the whole repaired placement globally in
  # its route session (eco_full_global_route): on run 56 the incremental
  # route of the 9,374 changed nets was still in FastRoute's maze routing
  # after about an hour, where the stage's full global route of the same
  # die took 10.5 minutes.
  if {!($eco_session eq "repair" && $eco_full_global_route)} {
    global_route -end_incremental -congestion_iterations $congestion_iterations
  }
  if {$eco_session eq "repair"} {
    write_db $eco_repaired
    utl::info FLW 242 "repaired database written to $eco_repaired"
    exit
  }
}
if {$eco_route} {

  # ROUTE
  # A session that reads the repaired database routes every net from its
  # guides: the router took the kept wires as its own work and read about a
  # million violations in the first round, with or without the guides of
  # those nets (run 52). So every signal net loses its wires here and keeps
  # its guides, which is a whole detailed route on the repaired placement.
  if {$eco_session eq "route"} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    utl::info FLW 244 "$destroyed nets routed again from their guides"
    # A leaf buffer whose registers the repair session moved to other
    # leaves drives nothing, and the detailed route stops on its output pin,
    # which no guide visits (run 61: DRT-0222 on two leaf buffers of the
    # read port's output tree). Buffers that drive nothing are removed,
    # until none is left.
    set idle_buffers 0
    for {set pass 0} {$pass < 8} {incr pass} {
      set found 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL"} continue
        set net [$out getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr found
      }
      incr idle_buffers $found
      if {!$found} break
    }
    utl::info FLW 267 "$idle_buffers buffers that drove nothing removed"
    if {$eco_full_global_route} {
      # The guides come from a whole global route of the repaired
      # placement, which stops on any overflow as in the route stage.
      set_global_routing_layer_adjustment $signal_layers $routing_adjustment
      foreach {layer adjustment} $routing_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      set_routing_layers -signal $signal_layers -clock $clock_layers
      global_route -congestion_iterations $congestion_iterations -verbose \
        -congestion_report_file $build/logs/[file rootname $eco_output]_congestion.rpt
      utl::info FLW 258 "the repaired placement routed globally"
      # Before the detailed route: the clock nets that the route put on M2
      # and M3 (flow/clock_layers.tcl), and the slack on the route's
      # parasitics.
      if {$design eq "sqrd"} {
        source [file join [file dirname [info script]] clock_layers.tcl]
        report_clock_layers "repaired placement's route" $clock_layer_report_um
        estimate_parasitics -global_routing
        report_worst_slack -max
        report_worst_slack -min
        # The whole route moves the tree's wires as the route stage's full
        # route does, so the gates' chains and the lanes' feeds are trimmed
        # again on its parasitics (flow/global_route.tcl, TRIM AFTER THE
        # FULL ROUTE), and only the chains' nets are routed again.
        if {$route_retrim && $eco_final_retrim} {
          global_route -start_incremental
          if {[retrim_on_route]} {
            detailed_placement -max_displacement $legalize_reach
          }
          global_route -end_incremental -congestion_iterations $congestion_iterations
          estimate_parasitics -global_routing
          retrim_on_route 0
          report_worst_slack -max
          report_worst_slack -min
        }
      }
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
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
