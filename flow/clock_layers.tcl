# CLOCK NETS ON THE CLOCK LAYERS
# The global router keeps a clock net to the clock layers (clock_layers,
# M4 to M7) only when no register clock pin is on it: a net with one is a
# leaf, and is routed as a signal from M2 upward. A tree net that drives
# registers and also a long branch to a buffer or a clock gate is such a
# leaf. Run 59's final global route took the tree net clknet_3_2_0_clk,
# from (33.2, 204.7) um to a wire buffer at (129, 92) um, onto M2 and M3
# for 266 of its 298 guides, which took 355 ps at FF and 394 ps at SS
# (run record of runs 57 to 59). The procedures here find such nets, give
# the far branch a net of its own behind a buffer beside the driver, so
# that the router sees a non-leaf net, and report the clock nets that lie
# on M2 and M3 after a route. Only the top sources this file.

proc register_clock_iterm {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return 0 }
  return [get_property $pin is_register_clock]
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock net with a register clock pin whose other loads (buffers,
# clock gates) stand more than reach um from its driver gets those loads
# on a net of their own, behind one clock buffer beside the driver.
proc split_leaf_branches {reach master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set buffer_master [[ord::get_db] findMaster $master]
  set index [llength [get_cells -quiet clock_branch_buffer_*]]
  set split 0
  set far_registers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_point $driver] dx dy
    set registers 0
    set far {}
    set far_reg 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [iterm_point $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {[register_clock_iterm $iterm]} {
        incr registers
        if {$distance > $limit} { incr far_reg }
      } elseif {$distance > $limit} {
        lappend far [list $iterm $distance]
      }
    }
    if {$far_reg} {
      incr far_registers
      utl::info FLW 263 "[$net getName]: $far_reg register clock pins more than $reach um from its driver"
    }
    if {!$registers || ![llength $far]} continue
    set buffer [odb::dbInst_create $block $buffer_master "clock_branch_buffer_$index"]
    set branch [odb::dbNet_create $block "clock_branch_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set longest 0
    foreach entry $far {
      lassign $entry iterm distance
      $iterm disconnect
      $iterm connect $branch
      set longest [expr {max($longest, $distance)}]
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 261 [format "%s: %d registers; %d loads up to %.1f um away moved behind %s" \
      [$net getName] $registers [llength $far] [expr {$longest / double($dbu)}] [$buffer getName]]
    incr index
    incr split
  }
  utl::info FLW 262 "$split leaf clock nets split, $far_registers with registers more than $reach um from their driver"
  return $split
}

# The clock nets with more than limit um of guides on M2 and M3, after a
# global route.
proc report_clock_layers {label limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set low 0
    set total 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy])}]
      incr total $length
      if {[[$guide getLayer] getName] in {M2 M3}} { incr low $length }
    }
    if {$low <= $limit * $dbu} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [register_clock_iterm $iterm]} { incr registers }
    }
    utl::info FLW 264 [format "%s: %s has %.1f of %.1f um of guides on M2 and M3, %d register clock pins" \
      $label [$net getName] [expr {$low / double($dbu)}] [expr {$total / double($dbu)}] $registers]
    incr count
  }
  utl::info FLW 265 "$label: $count of $nets clock nets with more than $limit um of guides on M2 and M3"
  return $count
}
