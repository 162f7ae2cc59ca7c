source flow/setup.tcl
set build $::env(BUILD)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set top [expr {$design eq "sqrd"}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $die_width] || [$die yMax] != [dbu $die_height]} {
  fail "outline [microns [$die dx]] x [microns [$die dy]] um, expected $die_width x $die_height um"
}

# The 1.5 limit is the block's. The lane is a slab of the top's plan.
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
if {$top && $aspect > 1.5} { fail [format "outline aspect %.2f exceeds 1.5" $aspect] }

# MACROS
set factors {}
set history ""
set lanes {}
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $history_master} {
    set history $inst
  } elseif {[$master getName] eq $factor_master && [regexp $factor_index_pattern [$inst getName] -> index]} {
    dict set factors F$index $inst
  } elseif {$top && [$master getName] eq $lane_master && [regexp $lane_index_pattern [$inst getName] -> index]} {
    dict set lanes L$index $inst
    continue
  } else {
    fail "macro [$inst getName] of [$master getName] is not in the plan"
    continue
  }
  set sram_area [expr {$sram_area + [$master getWidth] * double([$master getHeight])}]
}
if {$top && ([dict size $factors] != 13 || $history eq "")} {
  fail "expected thirteen factor store macros and one history macro, found [dict size $factors] and [expr {$history ne ""}]"
}
if {$top && [lsort [dict keys $lanes]] ne [lsort $lane_stack]} {
  fail "expected lanes $lane_stack, found [lsort [dict keys $lanes]]"
}
if {$history ne ""} {
  dict set factors H $history
}

# Each row runs west to east with its pairs facing across a pin channel:
# the even slot has its pins on the east edge, the odd slot on the west,
# and rd_out is at the end toward the band. With history_own_channel the
# south row starts with the history macro's pins facing a channel of its own
# on the core's west edge, and its pairs follow one slot later.
foreach row [list $north_row $south_row] north {1 0} {
  if {!$top} break
  set previous ""
  set position 0
  set own [expr {!$north && $history_own_channel}]
  if {$own} {
    set first [dict get $factors [lindex $row 0]]
    set gap [microns [expr {[[$first getBBox] xMin] - [$core xMin]}]]
    if {abs($gap - $channel_width) > $pin_track_pitch} {
      fail "[lindex $row 0]: pin channel of $gap um to the core's west edge, expected $channel_width um"
    }
    # One slot ahead, so that the pairs' parity below holds.
    set position 1
  }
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
      if {$position % 2 == 1 && ($gap <= 2 * $macro_halo || abs($gap - $channel_width) > $pin_track_pitch)} {
        fail "$label: pin channel of $gap um, expected $channel_width um with rows for the pair's wrappers"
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

# BAND
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach macro [dict values $factors] {
  set box [$macro getBBox]
  if {[$box yMin] < $middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

# LANES
# The stack stands in the band, L0 at the north and every lane in R0, so
# that loads enter and results leave on the west edge. Its
# x is lane_west from the core's edge, rounded up to the 0.432 um grid. The
# flow rounds the centred stack down to the 2.16 um grid, so its centre may
# lie up to one grid step off the band's.
set halo [dbu $macro_halo]
set grid [dbu $lane_grid]
set grid_y [dbu $lane_grid_y]
set lane_x [expr {[$core xMin] + [dbu $lane_west]}]
set lane_x [expr {$lane_x + (-$lane_x) % $grid}]
set previous ""
foreach label $lane_stack {
  if {!$top} break
  if {![dict exists $lanes $label]} continue
  set inst [dict get $lanes $label]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "$label is in [$inst getOrient], expected R0"
  }
  if {[[[$inst findITerm clk] getBBox] xMin] != [$box xMin]} {
    fail "$label ([$inst getOrient]) has its clk pin off its west edge"
  }
  if {[[[$inst findITerm done_valid] getBBox] xMin] != [$box xMin]} {
    fail "$label ([$inst getOrient]) has its done_valid pin off its west edge"
  }
  if {[$box xMin] != $lane_x} {
    fail "$label at x = [microns [$box xMin]] um, expected [microns $lane_x] um"
  }
  if {[$box xMin] % $grid} {
    fail "$label at x = [microns [$box xMin]] um is off the $lane_grid um grid"
  }
  if {[$box yMin] % $grid_y} {
    fail "$label at y = [microns [$box yMin]] um is off the $lane_grid_y um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$label lies outside the core"
  }
  if {[$box xMax] > [$core xMax] - $halo} {
    fail "$label ends at x = [microns [$box xMax]] um, past the core's east edge less the halo ([microns [expr {[$core xMax] - $halo}]] um)"
  }
  if {[$box yMin] < $band_bottom + $halo || [$box yMax] > $band_top - $halo} {
    fail "$label at y = [microns [$box yMin]] to [microns [$box yMax]] um reaches into the halo of a macro row"
  }
  if {$previous ne ""} {
    set gap [expr {[[[dict get $lanes $previous] getBBox] yMin] - [$box yMax]}]
    if {$gap != [dbu $lane_gap]} {
      fail "$label is [microns $gap] um south of $previous, expected $lane_gap um"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$label is not fixed"
  }
  if {[clock_port [$inst findITerm clk]] ne "clk"} {
    fail "$label has its clock pin on '[clock_port [$inst findITerm clk]]'"
  }
  if {[clock_port [$inst findITerm scan_en]] ne "scan_en"} {
    fail "$label has its scan enable off scan_en"
  }
  set previous $label
}
if {$top && [dict size $lanes] == [llength $lane_stack]} {
  set stack_top [[[dict get $lanes [lindex $lane_stack 0]] getBBox] yMax]
  set stack_bottom [[[dict get $lanes [lindex $lane_stack end]] getBBox] yMin]
  set offset [expr {($stack_top + $stack_bottom - $band_top - $band_bottom) / 2}]
  if {abs($offset) >= $grid_y} {
    fail "the lane stack's centre is [microns $offset] um from the band's, expected less than $lane_grid_y um"
  }
}

# KEEP-OUTS
# No standard cell or row comes within the halo of a macro or a lane.
set crowded 0
set macros [concat [dict values $factors] [dict values $lanes]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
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
if {$crowded > 5} { fail "[expr {$crowded - 5}] more cells inside macro halos" }
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr crowded
      if {$crowded <= 5} { fail "row [$row getName] reaches into the halo of [$macro getName]" }
    }
  }
}
if {$crowded > 5} { fail "[expr {$crowded - 5}] more rows inside macro halos" }

# UTILIZATION
# Standard cells of every level count, fill and decap excepted. At the top
# that is its own cells and, for each placed lane, the cells of the lane's
# database, over the core less the SRAM macros, as if the design were flat.
# The lane counts its own cells over its own core.
set area_unit [expr {double([dbu 1.0]) ** 2}]
set cell_area [cell_area $block]
set free [expr {[$core dx] * double([$core dy]) - $sram_area}]
set lane_area 0
if {$top} {
  set lane_build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/sqrd_lane"}]
  set lane_database [expr {[info exists ::env(LANE_DB)] ? $::env(LANE_DB) : [file join $lane_build [file tail $database]]}]
  if {![file exists $lane_database]} {
    fail "no lane database $lane_database for the lanes' cells"
  } else {
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db $lane_database
    set lane_block [[$lane_db getChip] getBlock]
    set lane_die [$lane_block getDieArea]
    if {[$lane_block getName] ne $lane_master} {
      fail "$lane_database holds [$lane_block getName], not $lane_master"
    } else {
      set lane_area [cell_area $lane_block]
    }
    if {[dict size $lanes] && ([$lane_die dx] != [[[lindex [dict values $lanes] 0] getMaster] getWidth] ||
                               [$lane_die dy] != [[[lindex [dict values $lanes] 0] getMaster] getHeight])} {
      fail "the outline in $lane_database differs from the lane abstract"
    }
    odb::dbDatabase_destroy $lane_db
  }
}
set total_area [expr {$cell_area + [dict size $lanes] * $lane_area}]
set utilization [expr {100.0 * $total_area / $free}]
set counted [format "cells %.0f um2" [expr {$cell_area / $area_unit}]]
if {$top} {
  append counted [format ", %d lanes of %.0f um2" [dict size $lanes] [expr {$lane_area / $area_unit}]]
}
puts [format "utilization %.2f%% of %.0f um2 free core (%s)" $utilization [expr {$free / $area_unit}] $counted]
lassign $utilization_limits low high
if {$utilization < $low} {
  fail [format "utilization %.2f%% is below %s%%" $utilization $low]
}
if {$utilization > $high} {
  fail [format "utilization %.2f%% is above %s%%" $utilization $high]
}

# The flat figure counts the lanes' footprints as free core. The top's own
# rows must also hold the top's own cells within the upper limit.
if {$top} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set own [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 1e9}]
  puts [format "top's own rows %.0f um2, top's cells %.1f%% of them" [expr {$row_area / $area_unit}] $own]
  if {$own > $high} {
    fail [format "the top's cells take %.1f%% of the top's own rows, over %s%%" $own $high]
  }
}

# PIN REGIONS
# The regions follow constrain_pins at the top and flow/lane/pins.tcl in
# the lane, and a pin is judged by its centre.
set regions {}
if {$top} {
  set corner_right [expr {($history eq "" ? [$core xMin] : [[$history getBBox] xMax]) + $halo}]
  set center [dbu [expr {$die_width / 2}]]
  dict set regions west [list west y [expr {$band_bottom + $halo}] [expr {$band_top - $halo}] "the band"]
  dict set regions east [list east y [expr {$band_bottom + $halo}] [expr {$band_top - $halo}] "the band"]
  if {$history_own_channel} {
    set history_top [expr {$history eq "" ? $band_bottom : [[$history getBBox] yMax]}]
    dict set regions corner [list west y [expr {$history_top + $halo}] [expr {$band_bottom - $halo}] \
      "the west edge between the history macro and the band"]
  } else {
    dict set regions corner [list south x 0 $corner_right "the corner beside the history macro"]
  }
  set middle [expr {($band_bottom + $band_top) / 2}]
  dict set regions center [list west y [expr {$middle - [dbu 2]}] [expr {$middle + [dbu 2]}] "2 um of the middle of the band on the west edge"]
  dict set regions other [list south x $corner_right [expr {[$die xMax] - $halo}] "the south edge from the corner to $macro_halo um short of the east edge"]
} else {
  set center [dbu [expr {$die_height / 2}]]
  dict set regions center [list west y [expr {$center - [dbu 2]}] [expr {$center + [dbu 2]}] "2 um of the middle of the west edge"]
  dict set regions other [list west y [dbu 1] [dbu [expr {$die_height - 1}]] "the west edge, 1 um from the corners"]
}

# Every lane pin but the clock is an other, on the west edge, as in
# flow/lane/pins.tcl.
proc pin_group {name} {
  global top west_ports east_ports corner_ports center_ports
  set groups [list center $center_ports]
  if {$top} {
    set groups [list west $west_ports east $east_ports corner $corner_ports center $center_ports]
  }
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return other
}

set tracks {}
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  lassign [dict get $regions [pin_group $name]] expected axis low high where
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set expected_layers [lindex $pin_layers [expr {$side in {west east} ? 0 : 1}]]
  if {!$top && $side in {west east}} { set expected_layers $lane_side_layers }
  if {$layer ni $expected_layers} { fail "port $name is on $layer, expected [join $expected_layers { or }]" }
  set position [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$position < $low || $position > $high} {
    fail "port $name at $axis = [microns $position] um lies outside $where"
  }
  if {![dict exists $tracks $layer $axis]} {
    set track_grid [$block findTrackGrid [$box getTechLayer]]
    set coordinates {}
    if {$track_grid ne "NULL"} {
      set coordinates [expr {$axis eq "x" ? [$track_grid getGridX] : [$track_grid getGridY]}]
    }
    set on_track {}
    foreach coordinate $coordinates { dict set on_track $coordinate 1 }
    dict set tracks $layer $axis $on_track
  }
  if {![dict exists $tracks $layer $axis $position]} {
    fail "port $name at $axis = [microns $position] um is off the $layer tracks"
  }
  dict lappend edge_pins "$side $layer" [list $position $name]
}

# The lane's pins keep the spacing that flow/lane/pins.tcl gives the pin
# placer on each layer of its crowded west edge.
if {!$top} {
  dict for {edge pins} $edge_pins {
    lassign $edge side layer
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
      lassign $pin position name
      if {$previous ne "" && $position - [lindex $previous 0] < [dbu $pin_spacing]} {
        fail "ports [lindex $previous 1] and $name on the $side edge on $layer are [microns [expr {$position - [lindex $previous 0]}]] um apart, less than $pin_spacing um"
      }
      set previous $pin
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through its port buffer, then
# through SI pins or a lane, across any repair buffers, to the AND gate and
# port buffer that drive its scan_out port. At the top, chains 0 to 11 run
# through the lanes, three to a lane in lane order.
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

proc output_gate {net output} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[string match AND2* [[$inst getMaster] getName]] && [reaches [[$inst findITerm Y] getNet] $output]} {
      return $inst
    }
  }
  return ""
}

set lane_chain_count [expr {$top ? [llength $lane_stack] * $lane_chains : 0}]
set chained {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set port_loads [[$input getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    fail "scan_in\[$chain\] has no port buffer"
  }
  set driver [[$output getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    fail "scan_out\[$chain\] has no port buffer"
  }
  set net [$input getNet]

  # Through a lane
  if {$chain < $lane_chain_count} {
    set label [lindex $lane_stack [expr {$chain / $lane_chains}]]
    set pin [expr {$chain % $lane_chains}]
    if {![dict exists $lanes $label]} {
      fail "chain $chain has no lane $label"
      continue
    }
    set lane [dict get $lanes $label]
    set lane_input [$lane findITerm "scan_in\[$pin\]"]
    set lane_output [$lane findITerm "scan_out\[$pin\]"]
    set found [loads $net]
    if {[llength $found] != 1 || [lindex $found 0] ne $lane_input} {
      fail "scan_in\[$chain\] does not reach $label/scan_in\[$pin\] alone"
      continue
    }
    set gate [output_gate [$lane_output getNet] [$output getNet]]
    if {$gate eq ""} {
      fail "chain $chain breaks after $label/scan_out\[$pin\]"
      continue
    }
    set length "through $label"
    set last ""
  } else {

    # Through flip-flops
    set length 0
    set last ""
    set gate ""
    while {$gate eq ""} {
      set next ""
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[string match AND2* $master] && [reaches [[$inst findITerm Y] getNet] [$output getNet]]} {
          set gate $inst
        }
      }
      if {$gate ne ""} break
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
    if {$gate eq ""} continue
    if {$last ne "" && [first_stage $last $expected]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain != $pclk_chain} { lappend core_lengths $length }
  }

  set gate_inputs {}
  foreach pin {A B} { lappend gate_inputs [clock_port [$gate findITerm $pin]] }
  if {$scan_output_gate ni $gate_inputs} {
    fail "scan_out\[$chain\] is not gated by $scan_output_gate"
  }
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
# The locked limits of each level give its top signal and supply layers.
# M1 carries only the rails, so signals start at M2.
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\ntop_layer = "(M[0-9])"} $text -> top_layer] ||
    ![regexp {\ntop_supply_layer = "(M[0-9])"} $text -> top_supply_layer]} {
  error "signoff/$design.limits.toml gives no top layers"
}
if {[lindex [split $signal_layers -] 0] ne "M2"} {
  fail "signal routing $signal_layers starts elsewhere than M2"
}
foreach setting [list $signal_layers $clock_layers] {
  if {[lindex [split $setting -] end] ne $top_layer} {
    fail "routing layers $setting end elsewhere than $top_layer"
  }
}
set tech [$block getTech]
proc layer_range {tech low high} {
  set names {}
  foreach level [list $low $high] {
    set layer [$tech findRoutingLayer $level]
    lappend names [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  }
  return [join $names -]
}
set stored [layer_range $tech [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
if {$stored ne $signal_layers} { fail "the database routes signals on $stored, expected $signal_layers" }
set stored [layer_range $tech [$block getMinLayerForClock] [$block getMaxLayerForClock]]
if {$stored ne $clock_layers} { fail "the database routes clocks on $stored, expected $clock_layers" }

set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set straps {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has special wiring on [$layer getName], above $top_supply_layer"
      }
      if {$top && [$layer getName] in $supply_only_layers && !$supply} {
        fail "signal net [$net getName] has special wiring on [$layer getName]"
      }
      if {$supply && ![$sbox isVia]} { dict incr straps "[$net getName] [$layer getName]" }
    }
  }
}
if {$top} {
  foreach layer $supply_only_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer $top_layer] getRoutingLevel]} {
      fail "supply-only layer $layer is not above $top_layer"
    }
    if {![dict exists $straps "VDD $layer"] && ![dict exists $straps "VSS $layer"]} {
      fail "no supply straps on $layer"
    }
  }
}

# SUPPLY PINS
# Every lane strap on its top supply layer is a pin of its net, which the
# top's grid lands on.
if {!$top} {
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set count 0
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $top_supply_layer} {
            fail "$net_name has a pin on [[$box getTechLayer] getName], expected $top_supply_layer"
          }
          incr count
        }
      }
    }
    set strap_count [expr {[dict exists $straps "$net_name $top_supply_layer"] ? [dict get $straps "$net_name $top_supply_layer"] : 0}]
    if {$count == 0 || $count < $strap_count} {
      fail "$net_name has $count pins for $strap_count straps on $top_supply_layer"
    }
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
