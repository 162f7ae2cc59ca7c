source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$factor_master.lef
read_lef $platform/lef/$history_master.lef
read_lef $lane_views/$lane_master.lef
read_verilog $build/1_synth.v
link_design sqrd
prepare_design

# OUTLINE
set site_width 0.054
set row_height 0.27
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_right [expr {floor(($die_width - $core_margin) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + floor(($die_height - $core_margin - $core_bottom) / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top" -site $site
source $platform/openRoad/make_tracks.tcl

# Synthesis shares one tie cell per constant. Each load gets its own here,
# before anything is placed.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# MACROS
# Factor store macros are found by master and numbered by their generate
# index, the history macro by its master alone.
set block [ord::get_db_block]
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $factor_master && [regexp $factor_index_pattern [$inst getName] -> index]} {
    dict set slots F$index $inst
  } elseif {$master eq $history_master} {
    dict set slots H $inst
  }
}
foreach label [concat $north_row $south_row] {
  if {![dict exists $slots $label]} {
    utl::error FLW 110 "no macro found for $label"
  }
}

set factor_width [ord::dbu_to_microns [[[dict get $slots F0] getMaster] getWidth]]
set spare [expr {$core_right - $core_left - [llength $north_row] * $factor_width - 4 * $channel_width}]
if {$spare < 0} {
  utl::error FLW 111 "the macro rows need [format %.3f [expr {-$spare}]] um more core width"
}

# The macro pins sit on M4 tracks (12 nm plus a multiple of 48 nm) when the
# origin is snapped to the phase of the first pin's centre in its orientation.
proc pin_phase {inst flipped} {
  set master [$inst getMaster]
  set pin [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
  set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$flipped} {
    set center [expr {[$master getHeight] - $center}]
  }
  return [expr {([ord::microns_to_dbu $::pin_track_offset] - $center) % [ord::microns_to_dbu $::pin_track_pitch]}]
}

proc snap {value phase up} {
  set step [ord::microns_to_dbu $::pin_track_pitch]
  if {$up} {
    return [expr {$value + (($phase - $value) % $step)}]
  }
  return [expr {$value - (($value - $phase) % $step)}]
}

# Pairs face their pin edges across a channel: the even slot of a row has its
# pins on the east side, the odd slot on the west. The north row stands in R0
# or MY with rd_out at its south end, the south row is flipped (MX, R180) so
# rd_out is at its north end, both facing the band.
# The history macro is 37 um shorter and stands on the core's bottom edge
# like the others, so the rows above it join the west region with every
# layer free, and its 512 data bits reach the scheduler and the history
# logic without crossing the macro on M5 to M7 alone. Hung from the row's
# top edge (run 22), it left a corner below it that the placer filled with
# scheduler cells, whose nets crossed the macro beside its own data and the
# south write bus.
#
# With history_own_channel, the history macro's pins face west, into a
# channel of its own on the core's west edge, and the south row's factor
# macros pair up after it. Sharing a channel with F7's pin edge, its 770 pins
# and F7's sat on the same M4 tracks, and global route kept 95 overflows at
# the history macro's north-east corner, where its data turn toward the
# scheduler (run 35).
set core_box [$block getCoreArea]
foreach row [list $north_row $south_row] flipped {0 1} {
  set own [expr {$flipped && $history_own_channel}]
  set shift [expr {$own ? 0 : 1}]
  set lead [expr {$own ? $channel_width : 0.0}]
  set position 0
  foreach label $row {
    set inst [dict get $slots $label]
    set height [[$inst getMaster] getHeight]
    set phase [pin_phase $inst $flipped]
    set pins_east [expr {($position + $shift) % 2 == 1}]
    if {!$flipped} {
      set orient [expr {$pins_east ? "MY" : "R0"}]
      set y [snap [expr {[$core_box yMax] - $height}] $phase 0]
    } else {
      set orient [expr {$pins_east ? "R180" : "MX"}]
      set y [snap [$core_box yMin] $phase 1]
    }
    set x [ord::microns_to_dbu [expr {$core_left + $lead + $position * $factor_width + (($position + $shift) / 2) * $channel_width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr position
  }
}

# LANES
# The stack is centred in the band between the macro rows, which leaves a
# strip along each row for the macro wrappers, the read gather and the write
# bus.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master && [regexp $lane_index_pattern [$inst getName] -> index]} {
    dict set slots L$index $inst
  }
}
foreach label $lane_stack {
  if {![dict exists $slots $label]} {
    utl::error FLW 113 "no lane found for $label"
  }
}
set lane_master_height [[[dict get $slots L0] getMaster] getHeight]
set grid [ord::microns_to_dbu $lane_grid]
set grid_y [ord::microns_to_dbu $lane_grid_y]
set gap [ord::microns_to_dbu $lane_gap]
lassign [band_edges] band_bottom band_top
set band_bottom [ord::microns_to_dbu [expr {$band_bottom + $macro_halo}]]
set band_top [ord::microns_to_dbu [expr {$band_top - $macro_halo}]]
set count [llength $lane_stack]
set stack_height [expr {$count * $lane_master_height + ($count - 1) * $gap}]
set y [expr {($band_bottom + $band_top + $stack_height) / 2 - $lane_master_height}]
set y [expr {$y - $y % $grid_y + ($y % $grid_y > $grid_y / 2 ? $grid_y : 0)}]
set x [ord::microns_to_dbu [expr {$core_left + $lane_west}]]
set x [expr {$x + (-$x) % $grid}]
foreach label $lane_stack {
  set inst [dict get $slots $label]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set y [expr {$y - $lane_master_height - $gap}]
}
set stack_bottom [[[dict get $slots [lindex $lane_stack end]] getBBox] yMin]
set stack_top [[[dict get $slots [lindex $lane_stack 0]] getBBox] yMax]
if {$stack_bottom < $band_bottom || $stack_top > $band_top} {
  utl::error FLW 114 "the lane stack reaches into the macro rows' halos"
}
if {[[[dict get $slots L0] getBBox] xMax] > [$core_box xMax] - [ord::microns_to_dbu $macro_halo]} {
  utl::error FLW 115 "the lanes reach past the core's east edge"
}
utl::info FLW 116 [format "strips beside the rows: south %.2f um, north %.2f um" \
  [ord::dbu_to_microns [expr {$stack_bottom - $band_bottom}]] [ord::dbu_to_microns [expr {$band_top - $stack_top}]]]

foreach label [concat $north_row $south_row $lane_stack] {
  set inst [dict get $slots $label]
  utl::info FLW 112 "$label [$inst getName] [$inst getOrient] at\
    [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]"
}
check_macros

# The tie cells went next to their loads while the lanes still stood at
# the origin, off the rows, so global placement places them again.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# WRAPPER FENCES
# Unfenced, the placer pulled the macro wrappers' cells toward the rows'
# east ends, away from their macros' pins (run 18: wrappers 4 to 6 and 10
# to 12 centred at x 248 to 262 um), and their read data then crossed the
# rows on M6. Each wrapper stays in the strip beside its own macro.
proc fence_cells {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    foreach prefix $prefixes {
      if {[string first $prefix [$cell getName]] == 0} {
        $group addInst $cell
        incr members
        break
      }
    }
  }
  lassign $box left bottom right top
  utl::info FLW 117 [format "%s %.2f x %.2f um, %d cells" $name [ord::dbu_to_microns [expr {$right - $left}]] \
    [ord::dbu_to_microns [expr {$top - $bottom}]] $members]
}

# In the channels, each pair's wrappers stand between the two pin edges, so
# that a macro's read data and the pair's gather stage meet at its pins and
# only the gathered word leaves the channel.
if {$wrapper_fences eq "channel"} {
  set halo [ord::microns_to_dbu $macro_halo]
  set fences [dict create]
  foreach row [list $north_row $south_row] side {north south} {
    set count [llength $row]
    for {set position 0} {$position < $count} {incr position} {
      set inst [dict get $slots [lindex $row $position]]
      set box [$inst getBBox]
      set pins_east [expr {[$inst getOrient] in {MY R180}}]
      if {$pins_east} {
        set left [expr {[$box xMax] + $halo}]
        set right [expr {$position + 1 < $count ?
          [[[dict get $slots [lindex $row [expr {$position + 1}]]] getBBox] xMin] - $halo : [$core_box xMax]}]
      } else {
        set left [expr {$position > 0 ?
          [[[dict get $slots [lindex $row [expr {$position - 1}]]] getBBox] xMax] + $halo : [$core_box xMin]}]
        set right [expr {[$box xMin] - $halo}]
      }
      set key [list $side $left $right]
      set prefix [string range [$inst getName] 0 end-[string length u_macro]]
      if {[dict exists $fences $key]} {
        lassign [dict get $fences $key] bottom top prefixes
        dict set fences $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}] \
          [concat $prefixes [list $prefix]]]
      } else {
        dict set fences $key [list [$box yMin] [$box yMax] [list $prefix]]
      }
    }
  }
  set index 0
  dict for {key fence} $fences {
    lassign $key side left right
    lassign $fence bottom top prefixes
    fence_cells fence_channel_$index [list $left $bottom $right $top] $prefixes
    incr index
  }
} elseif {$wrapper_fences} {
  set halo [ord::microns_to_dbu $macro_halo]
  set row_height_dbu [ord::microns_to_dbu $row_height]
  foreach label [concat $north_row $south_row] {
    if {![string match F* $label]} continue
    set inst [dict get $slots $label]
    set box [$inst getBBox]
    if {[lsearch $north_row $label] >= 0} {
      set low [expr {$stack_top + $halo}]
      set high $band_top
    } else {
      set low $band_bottom
      set high [expr {$stack_bottom - $halo}]
    }
    set low [expr {$low + (-$low) % $row_height_dbu}]
    set high [expr {$high - $high % $row_height_dbu}]
    set prefix [string range [$inst getName] 0 end-[string length u_macro]]
    set region [odb::dbRegion_create $block fence_$label]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
    set group [odb::dbGroup_create $region fence_$label]
    set members 0
    foreach cell [$block getInsts] {
      if {[string first $prefix [$cell getName]] == 0 && ![[$cell getMaster] isBlock]} {
        $group addInst $cell
        incr members
      }
    }
    utl::info FLW 117 [format "%s fence %.2f x %.2f um, %d cells" $label \
      [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] [ord::dbu_to_microns [expr {$high - $low}]] $members]
  }
}

# PINS
constrain_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

write_db $build/2_1_floorplan.odb
