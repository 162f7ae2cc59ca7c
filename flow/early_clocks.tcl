# EARLY CLOCK SINKS
# A lane's registers sit behind its own tree, lane_clock_latency from its clk
# pin, and a factor or history macro's clock pin sits behind its clock gate
# and about 85 um of wire, macro_gate_latency from the gate's CLK. Balanced
# as plain sinks, both would be clocked that much after the top's registers,
# and hold repair then pads every macro input for the skew (run 13). Their
# pins are therefore taken off the clock net while the tree is built and fed
# afterwards, each through its own buffer, from the free-clock tree net whose
# arrival best leads the top's registers by that latency.

# A macro's clock gate, ahead of the clock buffer at its pin.
proc macro_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 205 "no clock gate ahead of [$inst getName]"
}

proc detach_early_sinks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::lane_master} {
      if {$::lane_clock_in_tree} continue
      set pin [$inst findITerm clk]
      set latency $::lane_clock_latency
    } elseif {$master in [list $::factor_master $::history_master]} {
      set pin [[macro_gate $inst] findITerm CLK]
      set latency $::macro_gate_latency
    } else {
      continue
    }
    lappend detached [list $pin $latency [expr {$master eq $::lane_master ? "" : "[$inst getName]/clk"}]]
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

proc register_mean_arrival {{exclude {}}} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[dict exists $exclude [get_full_name $pin]]} continue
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

# GATE TRIM
# Each early gate, a macro's clock gate or one of the top's own clock gates
# fed from clk_gates, is brought by buffers ahead of it to where the
# registers behind it meet the mean of the free registers. Its own latency
# is measured here: a macro gate's was 72 to 165 ps on the fixed outline,
# where the trial top's 220 ps had been assumed, and the top's clock gates
# put their 11 to 346 registers 90 to 200 ps after the mean, since the tree
# builder balances a gate's clock pin as a plain sink (run 27). A gate that
# is already late is left as it is and reported.
proc gate_sinks {gate_inst} {
  set sinks {}
  set nets [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
  }
  return $sinks
}

proc mean_of {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

proc early_gates {detached fed} {
  set gates {}
  foreach entry $detached {
    lassign $entry pin latency macro_pin
    if {$macro_pin ne ""} { lappend gates [list $pin [list $macro_pin]] }
  }
  return [concat $gates $fed]
}

proc gated_registers {gates} {
  set exclude {}
  foreach gate $gates {
    foreach sink [lindex $gate 1] { dict set exclude $sink 1 }
  }
  return $exclude
}

proc trim_early_gates {gates {aim {}}} {
  set mean [expr {$aim eq "" ? [register_mean_arrival [gated_registers $gates]] : $aim}]
  set cell [lindex [get_lib_cells */$::trim_buffer] 0]
  set shorts {}
  # A gate named in gate_offsets is aimed that many ps after the mean.
  set aims {}
  foreach gate $gates {
    set offset 0.0
    dict for {pattern value} $::gate_offsets {
      if {[string match $pattern [pin_name [lindex $gate 0]]]} { set offset $value }
    }
    lappend aims [expr {$mean + $offset}]
    lappend shorts [expr {$mean + $offset - [mean_of [lindex $gate 1]]}]
  }

  # Each pass adds the buffers that the last pass's delay a buffer says
  # are still missing, since a buffer's delay depends on its load and slew.
  set index 0
  set per_buffer $::trim_buffer_ps
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    set before {}
    foreach gate $gates aim $aims {
      lassign $gate pin sinks
      set arrival [mean_of $sinks]
      set short [expr {$aim - $arrival}]
      # The first pass adds part of its estimate, since a buffer's delay
      # was 30 ps against the first guess of 25 (run 31), which overshot.
      set share [expr {$pass == 0 ? 0.7 : 1.0}]
      set count [expr {min($::trim_max_buffers, int($short * $share / $per_buffer))}]
      if {$short < $::trim_tolerance || $count < 1} continue
      lappend before [list $sinks $arrival]
      set box [$pin getBBox]
      chain_buffers [$pin getNet] [list $pin] $count [[ord::get_db] findMaster $::trim_buffer] [$box xMin] [$box yMin]
      incr index $count
      incr added $count
    }
    if {!$added} break
    detailed_placement -max_displacement $::legalize_reach
    estimate_parasitics -placement
    set delay 0.0
    foreach entry $before {
      lassign $entry sinks arrival
      set delay [expr {$delay + [mean_of $sinks] - $arrival}]
    }
    set per_buffer [expr {max(5.0, $delay / $added)}]
    utl::info FLW 187 [format "trim pass %d: %d buffers, %.1f ps a buffer" $pass $added $per_buffer]
  }
  foreach gate $gates short $shorts aim $aims {
    lassign $gate pin sinks
    utl::info FLW 185 [format "%s: %d sinks at %.1f ps against its aim %.1f ps, %.1f ps short before its trim" \
      [pin_name $pin] [llength $sinks] [mean_of $sinks] $aim $short]
  }
  utl::info FLW 186 "$index trim buffers ahead of the early gates"
}

# TOP CLOCK GATES
# The top's own clock gates with at least gate_min_registers registers move
# from their tree leaf to clk_gates, a root of their own beside the clock
# port, so that trimming can put them ahead of the free registers by their
# own branch's latency.
proc refeed_clock_gates {} {
  set block [ord::get_db_block]
  set macro_gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $::factor_master $::history_master]} {
      dict set macro_gates [macro_gate $inst] 1
    }
  }
  set fed {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $macro_gates $inst]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL" || ![free_clock_net [$pin getNet]]} continue
    set sinks [gate_sinks $inst]
    if {[llength $sinks] < $::gate_min_registers} continue
    lappend fed [list $pin $sinks]
    lappend pins $pin
  }
  if {![llength $pins]} { return {} }
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::early_clock_buffer] clock_root_gates]
  set net [odb::dbNet_create $block clk_gates]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], [$box xMax])}] [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  utl::info FLW 196 "[llength $pins] of the top's clock gates fed from clk_gates"
  return $fed
}

# A net is on the free clock when it reaches the clk port through buffers
# and inverters alone.
proc free_clock_net {net} {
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

# REGISTER TREE DELAY
# The lanes' registers sit a lane's own tree behind their clock pins, and
# fed from their root beside the clock port they still came out 113 to 152
# ps after their aim (run 22). Balancing only the top's registers at the
# lane ports to the lanes' mean then left them up to 300 ps after their
# neighbours in the scheduler and ingest, whose hold repair ran out of
# buffers (run 27). The whole register tree is delayed instead, by buffers
# between the clock port and the tree's root, until its mean meets the
# lanes' mean.
proc delay_register_tree {gates} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set total [expr {$total + [rise_arrival [$inst getName]/clk] + $::lane_clock_latency}]
    incr count
  }
  if {!$count} return
  set lane_mean [expr {$total / $count}]
  set exclude [gated_registers $gates]
  set before [register_mean_arrival $exclude]
  set port_net [[$block findBTerm clk] getNet]
  set roots {}
  set first ""
  foreach iterm [$port_net getITerms] {
    if {[string match clock_root_* [[$iterm getInst] getName]]} continue
    lappend roots [pin_name $iterm]
    set first $iterm
  }
  set cell [lindex [get_lib_cells */$::tree_delay_buffer] 0]
  set box [[$block findBTerm clk] getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]

  # The chain is sized by the buffer's delay from the settings. Measured in
  # the same session after the insertions, the mean moved by a third of
  # what a new session read on the saved tree (run 29), so it is not
  # measured again here.
  set buffers [expr {min($::tree_delay_max_buffers, int(($lane_mean - $before) / $::tree_delay_buffer_ps))}]
  for {set i 0} {$i < $buffers} {incr i} {
    insert_buffer -buffer_cell $cell -net [get_nets [[$first getNet] getName]] -load_pins [get_pins $roots] \
      -location $location -buffer_name register_tree_delay_$i -net_name register_tree_delay_net
  }
  estimate_parasitics -placement
  set mean [expr {$before + $buffers * $::tree_delay_buffer_ps}]
  utl::info FLW 189 [format "register tree delayed by %d buffers: mean %.1f ps, about %.1f ps after them, lanes' mean %.1f ps" \
    $buffers $before $mean $lane_mean]
}

# TREE ALIGNMENT
# With tree_alignment every register on clk is aimed at one arrival, the
# lanes' mean register arrival, which the lanes' port budgets count from.
# The early lanes get buffers ahead of their clock pin until they meet the
# latest lane, the register tree gets a chain between the clock port and its
# root until its late leaves meet the aim, every early leaf net gets buffers
# ahead of its registers, and every early gate (the macros' and the top's
# own on clk_gates) gets buffers ahead of its clock pin. On run 29's tree
# the free registers spread from 250 to 470 ps below the root, while the
# lanes' registers sat at about 605 to 633 ps, and every measurement here is
# made on buffers that the database gets directly: after insert_buffer on
# the port's net the same session read the chain at a third of its delay
# (run 29: 96 against 270 ps for 11 buffers, read again in a new session).

set ::chain_index 0
proc chain_buffers {net sinks count master x y} {
  set block [ord::get_db_block]
  set upstream $net
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst "clock_align_buffer_$::chain_index"] ne "NULL" || [$block findNet "clock_align_$::chain_index"] ne "NULL"} {
      incr ::chain_index
    }
    set buffer [odb::dbInst_create $block $master "clock_align_buffer_$::chain_index"]
    set next [odb::dbNet_create $block "clock_align_$::chain_index"]
    incr ::chain_index
    $next setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream $next
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $upstream
  }
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lane_clock_arrivals {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    lappend lanes [list [$inst findITerm clk] [rise_arrival [$inst getName]/clk]]
  }
  return $lanes
}

# The free registers on clk: those behind no early gate, and none of a
# block. A register behind one of the small gates left on the tree counts.
proc free_clk_registers {gates} {
  set exclude [gated_registers $gates]
  set pins {}
  foreach entry [register_clock_pins] {
    lassign $entry inst name
    # The gates' sinks carry the database's names, whose brackets are
    # escaped, where the timer's names are not.
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [dict exists $exclude [pin_name $iterm]]} continue
    if {[clock_port $iterm] ne "clk"} continue
    lappend pins $entry
  }
  return $pins
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $share))}]]
}

proc align_tree {gates} {
  set db [ord::get_db]
  set master [$db findMaster $::tree_delay_buffer]
  estimate_parasitics -placement

  # Lanes to the latest lane.
  set lanes [lane_clock_arrivals]
  set latest -1e9
  foreach lane $lanes { set latest [expr {max($latest, [lindex $lane 1])}] }
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach lane $lanes {
      lassign $lane pin arrival
      set count [expr {int(($latest - $arrival) / $::tree_delay_buffer_ps + 0.5)}]
      if {$count < 1} continue
      chain_buffers [$pin getNet] [list $pin] $count $master {*}[iterm_location $pin]
      incr added $count
    }
    if {!$added} break
    detailed_placement -max_displacement $::legalize_reach
    estimate_parasitics -placement
    set lanes [lane_clock_arrivals]
  }
  set total 0.0
  foreach lane $lanes {
    lassign $lane pin arrival
    utl::info FLW 197 [format "%s at %.1f ps" [pin_name $pin] $arrival]
    set total [expr {$total + $arrival + $::lane_clock_latency}]
  }
  set aim [expr {$total / [llength $lanes]}]
  utl::info FLW 198 [format "aim: the lanes' mean register arrival %.1f ps" $aim]

  # The register tree's chain, until its late leaves (tree_align_share of
  # the free registers arrive before them) meet the aim.
  set free [free_clk_registers $gates]
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set roots {}
  foreach iterm [$port_net getITerms] {
    if {[string match clock_root_* [[$iterm getInst] getName]]} continue
    lappend roots $iterm
  }
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [lmap entry $free {rise_arrival [lindex $entry 1]}]
    set late [percentile [lsearch -all -inline -not $arrivals {}] $::tree_align_share]
    set count [expr {min($::tree_delay_max_buffers, int(($aim - $late) / $::tree_delay_buffer_ps))}]
    utl::info FLW 199 [format "register tree pass %d: late leaves at %.1f ps, %d buffers" $pass $late $count]
    if {$count < 1} break
    chain_buffers $port_net $roots $count $master $x $y
    # The chain's first buffer now hangs on the port's net, and the next
    # pass lengthens the chain there.
    set roots [list [[$block findInst "clock_align_buffer_[expr {$::chain_index - $count}]"] findITerm A]]
    detailed_placement -max_displacement $::legalize_reach
    estimate_parasitics -placement
  }

  # Early leaves to the aim, then the early gates.
  align_leaves $free $aim
  trim_early_gates $gates $aim
}

# Each early leaf net gets, a pass at a time, the chain of buffers that the
# last pass's delay a buffer says it still lacks, between its driver and its
# registers. One buffer a pass took 2,962 buffers over 16 passes and left
# 160 of 249 leaf nets early (run 31).
proc align_leaves {pins aim} {
  set db [ord::get_db]
  set per_buffer $::align_leaf_buffer_ps
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [leaf_arrivals $pins] mean leaves sinks
    set before {}
    set added 0
    dict for {net arrivals} $leaves {
      set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set short [expr {$aim - $average}]
      if {$short < $::clock_balance_window} continue
      set share [expr {$pass == 0 ? 0.8 : 1.0}]
      set count [expr {min(24, int($short * $share / $per_buffer + 0.5))}]
      if {$count < 1} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [$db findMaster $::clock_balance_buffer]
      lassign [[$driver getInst] getLocation] x y
      chain_buffers $net [dict get $sinks $net] $count $master $x $y
      lappend before [list [dict get $sinks $net] $average $count]
      incr added $count
    }
    utl::info FLW 200 [format "leaf pass %d: mean %.1f ps, aim %.1f ps, %d buffers on %d early leaf nets" \
      $pass $mean $aim $added [llength $before]]
    if {!$added} break
    incr total $added
    detailed_placement -max_displacement $::legalize_reach
    estimate_parasitics -placement
    set delay 0.0
    foreach entry $before {
      lassign $entry iterms average count
      set now [mean_of [lmap iterm $iterms {pin_name $iterm}]]
      set delay [expr {$delay + ($now - $average)}]
    }
    set per_buffer [expr {max(5.0, $delay / $added)}]
  }
  lassign [leaf_arrivals $pins] mean leaves
  set arrivals [concat {*}[dict values $leaves]]
  utl::info FLW 201 [format "%d leaf buffers, registers at %.1f to %.1f ps (10%%: %.1f, 90%%: %.1f), mean %.1f ps" \
    $total [percentile $arrivals 0.0] [percentile $arrivals 1.0] [percentile $arrivals 0.1] [percentile $arrivals 0.9] $mean]
}

# MACRO SKEW
# Aligned with the registers, the macros at the head of each row's read
# gather missed setup on their read data (macro 0: -126.2 ps out, -43.0 ps
# in), and those at its end on their inputs (macro 6: +347.4 ps out, -67.3
# ps in; run 32 after its tree). Each macro's clock moves by half the
# difference of its worst output and input setup slack, within
# macro_skew_early before and macro_skew_late after the aim: later by more
# buffers ahead of its gate, earlier by taking buffers off its trim chain.
proc macro_slacks {inst} {
  set in 1e9
  set out 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk"} continue
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    if {[$iterm isOutputSignal]} {
      set out [expr {min($out, $slack)}]
    } else {
      set in [expr {min($in, $slack)}]
    }
  }
  return [list $in $out]
}

set ::macro_skew_moved [dict create]
proc skew_macros {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trim_buffer]
  set moved 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $::factor_master $::history_master]} { lappend macros $inst }
  }
  # Every macro's slacks are read before any clock moves.
  set slacks [lmap inst $macros {macro_slacks $inst}]
  foreach inst $macros slack $slacks {
    lassign $slack in out
    if {$in > 1e8 || $out > 1e8} continue
    # The bounds hold for the moves of every call together.
    set name [$inst getName]
    set done [expr {[dict exists $::macro_skew_moved $name] ? [dict get $::macro_skew_moved $name] : 0.0}]
    set offset [expr {max(-$::macro_skew_early - $done, min($::macro_skew_late - $done, ($out - $in) / 2.0))}]
    set count [expr {int(abs($offset) / $::macro_skew_buffer_ps + 0.5)}]
    set gate [[macro_gate $inst] findITerm GCLK]
    if {$count < 1} {
      utl::info FLW 202 [format "%s: setup %.1f ps in, %.1f ps out, left" [$inst getName] $in $out]
      continue
    }
    set pin [[$gate getInst] findITerm CLK]
    if {$offset > 0} {
      chain_buffers [$pin getNet] [list $pin] $count $master {*}[iterm_location $pin]
    } else {
      # Walk up the trim chain and feed the gate from the net that many
      # buffers before it.
      set net [$pin getNet]
      set removed {}
      for {set i 0} {$i < $count} {incr i} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_align_buffer_* [[$driver getInst] getName]]} break
        if {[llength [$net getITerms]] != 2} break
        lappend removed [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {[llength $removed]} {
        $pin disconnect
        $pin connect $net
        foreach buffer $removed {
          set output [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
        }
      }
      set count [expr {-[llength $removed]}]
    }
    dict set ::macro_skew_moved $name [expr {$done + $count * $::macro_skew_buffer_ps}]
    incr moved
    utl::info FLW 203 [format "%s: setup %.1f ps in, %.1f ps out, clock moved by %d buffers" [$inst getName] $in $out $count]
  }
  return $moved
}

# TRIM ON THE ROUTE
# The tree is aimed on the placement's parasitics, which underrate its long
# wires: on run 39's global route the read port's registers came 130 ps
# after the registers' mean, where the tree had aimed them 35 ps after it.
# After global route, each of the top's clock gates with a chain of align
# buffers ahead of its clock pin, and each lane, is brought back to the mean
# of the registers behind no such gate, plus the gate's offset, by taking
# buffers off its chain or adding to it, on the route's parasitics. The
# macros' gates keep the skew that skew_macros gave them.

# The align buffers that drive a pin one after another, nearest first.
proc chain_ahead {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clock_align_buffer_* [$inst getName]]} break
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# A buffer taken off a chain: its loads move to its input's net.
proc unchain {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

proc retrim_on_route {{apply 1}} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::lane_master} {
      set pin [$inst findITerm clk]
      set sinks {}
    } elseif {[string match ICG* $master]} {
      set pin [$inst findITerm CLK]
      set sinks [gate_sinks $inst]
      set macro 0
      foreach sink $sinks {
        if {[[[$block findInst [file dirname $sink]] getMaster] isBlock]} { set macro 1 }
      }
      if {$macro || ![llength $sinks]} continue
    } else {
      continue
    }
    set chain [chain_ahead $pin]
    if {$master ne $::lane_master && ![llength $chain]} continue
    lappend targets [list $inst $pin $sinks $chain]
  }
  set exclude {}
  # The sinks carry the database's names, with escaped brackets, and the
  # timer's names have none.
  foreach target $targets {
    foreach sink [lindex $target 2] {
      dict set exclude $sink 1
      dict set exclude [string map {"\\\[" "\[" "\\\]" "\]"} $sink] 1
    }
  }
  set mean [register_mean_arrival $exclude]
  utl::info FLW 220 [format "trim on the route: %d gates and lanes, free registers' mean %.1f ps" [llength $targets] $mean]
  set master [[ord::get_db] findMaster $::trim_buffer]
  set removed 0
  set added 0
  foreach target $targets {
    lassign $target inst pin sinks chain
    set name [pin_name $pin]
    set offset 0.0
    dict for {pattern value} $::gate_offsets {
      if {[string match $pattern $name]} { set offset $value }
    }
    if {[llength $sinks]} {
      set arrival [mean_of $sinks]
    } else {
      set arrival [expr {[rise_arrival $name] + $::lane_clock_latency}]
    }
    if {$arrival eq ""} continue
    set error [expr {$arrival - $mean - $offset}]
    # A chain buffer's delay, from the chain itself where it has one.
    set per_buffer $::trim_buffer_ps
    if {[llength $chain] >= 2} {
      set head [rise_arrival [pin_name [[lindex $chain end] findITerm A]]]
      set tail [rise_arrival $name]
      if {$head ne "" && $tail ne ""} {
        set per_buffer [expr {max(5.0, ($tail - $head) / [llength $chain])}]
      }
    }
    set count [expr {int(abs($error) / $per_buffer + 0.5)}]
    set action "kept"
    if {!$apply} {
      set action "reported"
    } elseif {$error > 0 && $count > 0} {
      set count [expr {min($count, [llength $chain])}]
      foreach buffer [lrange $chain 0 [expr {$count - 1}]] { unchain $buffer }
      incr removed $count
      set action "$count buffers off"
    } elseif {$error < 0 && $count > 0} {
      set box [$pin getBBox]
      chain_buffers [$pin getNet] [list $pin] $count $master [$box xMin] [$box yMin]
      incr added $count
      set action "$count buffers on"
    }
    utl::info FLW 221 [format "%s: %s at %.1f ps, %+.1f ps from its aim, %.1f ps a buffer, %s" \
      $name [expr {[llength $sinks] ? "[llength $sinks] sinks" : "registers"}] $arrival $error $per_buffer $action]
  }
  utl::info FLW 222 "trim on the route: $removed buffers taken off, $added added"
  return [expr {$removed + $added}]
}
