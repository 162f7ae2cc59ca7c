source flow/setup.tcl
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# MACROS
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set factors {}
set history ""
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master getName] eq $history_master} {
    set history $inst
  } elseif {[$master getName] eq $factor_master && [regexp $factor_index_pattern [$inst getName] -> index]} {
    dict set factors F$index $inst
  } else {
    fail "macro [$inst getName] of [$master getName] is not in the plan"
  }
}
if {[dict size $factors] != 13 || $history eq ""} {
  fail "expected thirteen factor store macros and one history macro, found [dict size $factors] and [expr {$history ne ""}]"
}
dict set factors H $history

# Each row runs west to east with its pairs facing across a pin channel:
# the even slot has its pins on the east edge, the odd slot on the west,
# and rd_out is at the end toward the band.
foreach row [list $north_row $south_row] north {1 0} {
  set previous ""
  set position 0
  foreach label $row {
    if {![dict exists $factors $label]} { incr position; continue }
    set inst [dict get $factors $label]
    set box [$inst getBBox]
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pins_east [expr {$pin_x > $center_x}]
    if {$pins_east != ($position % 2 == 0)} {
      fail "$label ([$inst getOrient]) has its pins on the [expr {$pins_east ? "east" : "west"}] edge"
    }
    if {$north && ([$box yMin] < $middle || $pin_y > $center_y)} {
      fail "$label ([$inst getOrient]) is not in the north row with rd_out toward the band"
    }
    if {!$north && ([$box yMax] > $middle || $pin_y < $center_y)} {
      fail "$label ([$inst getOrient]) is not in the south row with rd_out toward the band"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$position % 2 == 1 && ($gap < 2 * $pin_track_pitch || $gap > 2 * $macro_halo)} {
        fail "$label: pin channel of $gap um, expected one that only pin access needs"
      }
      if {$position % 2 == 0 && $gap != 0} {
        fail "$label: backs of $gap um apart, expected abutted"
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$label is not fixed"
    }
    set previous $inst
    incr position
  }
}

# KEEP-OUTS
# No standard cell or row comes within the halo of a macro.
set halo [ord::microns_to_dbu $macro_halo]
set cell_area 0
set crowded 0
set macros [dict values $factors]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set type [$master getType]
  if {![string match *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr crowded
      if {$crowded <= 5} { fail "[$inst getName] lies inside the halo of [$macro getName]" }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] reaches into the halo of [$macro getName]"
    }
  }
}
if {$crowded > 5} { fail "[expr {$crowded - 5}] more cells inside macro halos" }

# UTILIZATION
set free [expr {[$core dx] * double([$core dy]) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "utilization %.1f%% of %.0f um2 free core (cells %.0f um2)" $utilization \
  [expr {$free / 1e6}] [expr {$cell_area / 1e6}]]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $low $high]
}

# ASPECT
set die [$block getDieArea]
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
if {$aspect > 1.5} { fail [format "outline aspect %.2f exceeds 1.5" $aspect] }

# PIN SIDES
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set corner_right [[$history getBBox] xMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} { fail "port $name is on $layer" }
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set expected south
  foreach pattern $west_ports { if {[string match $pattern $name]} { set expected west } }
  foreach pattern $east_ports { if {[string match $pattern $name]} { set expected east } }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
    continue
  }
  if {$side in {west east} && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
    fail "port $name lies outside the band"
  }
  foreach pattern $corner_ports {
    if {[string match $pattern $name] && [$box xMax] > $corner_right + $halo} {
      fail "port $name lies east of the corner beside the history macro"
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, across any
# repair buffers, to the AND gate that drives its scan_out port.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend found {*}[loads $next] }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc reaches {net target} {
  if {$net eq $target} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches $next $target]} { return 1 }
    }
  }
  return 0
}

set chained {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next ""
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match AND2* $master] && [reaches [[$inst findITerm Y] getNet] [$output getNet]]} {
        set gate $inst
        set ended 1
      }
    }
    if {$ended} break
    if {$next eq ""} {
      fail "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[dict exists $chained [$next getName]]} {
      fail "[$next getName] sits in two chains"
      break
    }
    dict set chained [$next getName] $chain
    set clock [clock_port [$next findITerm CLK]]
    if {$clock ne $expected} {
      fail "chain $chain holds [$next getName] on $clock"
    }
    if {[[$next findITerm SE] getNet] eq "NULL" || [clock_port [$next findITerm SE]] ne "scan_en"} {
      fail "[$next getName] has its scan enable off scan_en"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} continue
  set gate_inputs {}
  foreach pin {A B} { lappend gate_inputs [clock_port [$gate findITerm $pin]] }
  if {"test_mode" ni $gate_inputs} {
    fail "scan_out\[$chain\] is not gated by test_mode"
  }
  if {$last ne "" && [first_stage $last $expected]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$chain != $pclk_chain} { lappend core_lengths $length }
  puts "chain $chain $expected $length"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[regexp {^(DFFHQN|DFFLQN|DFFASRH)} [[$inst getMaster] getName]] && [clock_port [$inst findITerm CLK]] ne "tck"} {
    fail "[$inst getName] on [clock_port [$inst findITerm CLK]] is not a scan flip-flop"
  }
}
if {$unchained} { fail "$unchained scan flip-flops are in no chain" }
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk chains differ in length by more than one ($core_lengths)"
}

# ROUTING LAYERS
# The locked limits give the top signal and supply layers.
set limits [open signoff/sqrd.limits.toml]
regexp {top_layer = "(M[0-9])"} [read $limits] -> top_layer
close $limits
foreach setting [list $signal_layers $clock_layers] {
  if {[lindex [split $setting -] end] ne $top_layer} {
    fail "routing layers $setting end elsewhere than $top_layer"
  }
}
set tech [$block getTech]
foreach layer $supply_only_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
    fail "supply-only layer $layer is not above $top_layer"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $supply_only_layers && !$supply} {
        fail "signal net [$net getName] has special wiring on [$layer getName]"
      }
    }
  }
}
foreach layer $supply_only_layers {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq $layer} { incr count }
      }
    }
  }
  if {$count == 0} { fail "no supply straps on $layer" }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
