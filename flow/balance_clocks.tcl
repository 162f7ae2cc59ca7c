# LEAF BALANCING
# The tree builder balances gated branches against free ones coarsely. After
# the lane's tree (run 14) its registers arrived 200 to 376 ps with a mean of
# 331 ps, and the early ones, behind clock gates, broke the port skew limit.
# Every leaf net whose registers arrive, on average, more than
# clock_balance_window before the mean gets one more clock buffer between its
# driver and its sinks, a pass at a time, until none is left early.

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins [list $inst [get_full_name $pin]]
  }
  return $pins
}

proc leaf_arrivals {pins} {
  set leaves [dict create]
  set sinks [dict create]
  set total 0.0
  set count 0
  foreach entry $pins {
    lassign $entry inst name
    set arrival [rise_arrival $name]
    if {$arrival eq ""} continue
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set net [$iterm getNet]
    dict lappend leaves $net $arrival
    dict lappend sinks $net $iterm
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 180 "no register has a clock arrival"
  }
  return [list [expr {$total / $count}] $leaves $sinks]
}

# Only the registers move behind the new buffer. A net that also feeds
# buffers or clock gates keeps them, so the branches below are not delayed.
proc delay_leaf {net registers index} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster $::clock_balance_buffer]
  }
  set buffer [odb::dbInst_create $block $master "clock_balance_buffer_$index"]
  set delayed [odb::dbNet_create $block "clock_balance_$index"]
  $delayed setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return 1
}

proc balance_clock_leaves {} {
  set pins [register_clock_pins]
  set index 0
  for {set pass 1} {$pass <= $::clock_balance_passes} {incr pass} {
    estimate_parasitics -placement
    lassign [leaf_arrivals $pins] mean leaves sinks
    set early {}
    dict for {net arrivals} $leaves {
      set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$average < $mean - $::clock_balance_window} {
        lappend early $net
      }
    }
    utl::info FLW 181 [format "pass %d: mean arrival %.1f ps, %d of %d leaf nets early" \
      $pass $mean [llength $early] [dict size $leaves]]
    if {![llength $early]} break
    foreach net $early {
      if {[delay_leaf $net [dict get $sinks $net] $index]} {
        incr index
      }
    }
  }
  estimate_parasitics -placement
  lassign [leaf_arrivals $pins] mean leaves
  set low 1e9
  set high -1e9
  dict for {net arrivals} $leaves {
    foreach arrival $arrivals {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  utl::info FLW 182 [format "%d balance buffers, registers at %.1f to %.1f ps, mean %.1f ps" \
    $index $low $high $mean]
}
