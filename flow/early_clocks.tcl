# EARLY CLOCK SINKS
# A lane's registers sit behind its own tree, lane_clock_latency from its clk
# pin, and a factor or history macro's clock pin sits behind its clock gate
# and about 85 um of wire, macro_gate_latency from the gate's CLK. Balanced
# as plain sinks, both would be clocked that much after the top's registers,
# and hold repair then pads every macro input for the skew (run 13). Their
# pins are therefore taken off the clock net while the tree is built and fed
# afterwards, each through its own buffer, from the free-clock tree net whose
# arrival best leads the top's registers by that latency.

proc detach_early_sinks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::lane_master} {
      if {$::lane_clock_in_tree} continue
      set pin [$inst findITerm clk]
      set latency $::lane_clock_latency
    } elseif {$master in [list $::factor_master $::history_master]} {
      set pin [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      set pin [$pin findITerm CLK]
      set latency $::macro_gate_latency
    } else {
      continue
    }
    lappend detached [list $pin $latency]
    $pin disconnect
  }
  return $detached
}

proc rise_arrival {pin_name} {
  sta::find_timing
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [rise_arrival [get_full_name $pin]]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 174 "no register has a clock arrival"
  }
  return [expr {$total / $count}]
}

# A buffer is on the free clock when its input reaches the clk port through
# buffers and inverters alone.
proc free_clock_buffer {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "clk"}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc attach_early_sinks {detached} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::early_clock_buffer]
  set mean [register_mean_arrival]
  utl::info FLW 170 [format "top registers' mean clock arrival %.1f ps" $mean]

  # Candidates are the tree's own buffers on the free clock and the nets
  # they drive. A buffer behind a clock gate would stop the sink with it.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {![free_clock_buffer $inst]} continue
    set output [$inst findITerm Y]
    set arrival [rise_arrival [$inst getName]/Y]
    if {$arrival eq ""} continue
    lappend candidates [list [$output getNet] $arrival {*}[$inst getLocation]]
  }

  set index 0
  foreach entry $detached {
    lassign $entry pin latency
    set target [expr {$mean - $latency}]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The new buffer and its wire cost about early_clock_wire_ps a micron
    # on top of the candidate's arrival. Only nets within early_clock_reach
    # of the pin are taken, the nearest if none is: a feed from the root
    # 200 um away loaded the root itself and put the lanes 430 ps late
    # (placement probe of the fixed outline).
    set reach $::early_clock_reach
    set nearest 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set nearest [expr {min($nearest, [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]])}]
    }
    set reach [expr {max($reach, $nearest)}]
    set best ""
    set best_error 0
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      if {$distance > $reach} continue
      set estimate [expr {$arrival + $::early_clock_buffer_ps + $distance * $::early_clock_wire_ps}]
      set error [expr {abs($estimate - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      utl::error FLW 171 "no clock tree buffer to feed [pin_name $pin]"
    }

    set buffer [odb::dbInst_create $block $buffer_master "early_clock_buffer_$index"]
    set fed [odb::dbNet_create $block "early_clock_$index"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $fed
    $pin connect $fed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 172 "[pin_name $pin] fed from [$best getName]"
    incr index
  }
}

proc report_early_sinks {detached} {
  set mean [register_mean_arrival]
  foreach entry $detached {
    lassign $entry pin latency
    utl::info FLW 173 [format "%s at %.1f ps, aimed at %.1f ps" [pin_name $pin] \
      [rise_arrival [pin_name $pin]] [expr {$mean - $latency}]]
  }
}

# EARLY ROOTS
# With early_clock_roots the lanes and each row's macro clock gates hang on
# buffers of their own on the clock port's net, beside the port, once the
# register tree is built. Fed from the register tree's nets, the lanes
# loaded those nets and came out 220 to 360 ps late (run 17). Built by the
# tree builder in one call with the register tree, which needs every gated
# net listed, the gated branches were left unbalanced and hold repair ran
# out of buffers (run 22). Clock net repair buffers the early nets.
proc attach_early_roots {detached} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::early_clock_buffer]
  set port [$block findBTerm clk]
  set root_net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]

  set nets {}
  foreach kind {lanes north south} {
    set buffer [odb::dbInst_create $block $buffer_master "clock_root_$kind"]
    set net [odb::dbNet_create $block "clk_$kind"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set nets $kind $net
  }
  foreach entry $detached {
    set pin [lindex $entry 0]
    if {[[[$pin getInst] getMaster] getName] eq $::lane_master} {
      set kind lanes
    } else {
      set kind [expr {[lindex [[$pin getInst] getLocation] 1] > $middle ? "north" : "south"}]
    }
    $pin connect [dict get $nets $kind]
  }
}
