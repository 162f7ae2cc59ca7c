source flow/setup.tcl
set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) : "$build/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set target 0.56
set aspect_limit 1.5

# AREAS
# Standard cells count with scan flip-flops, taps and every buffer, and
# without fill and decap. Memories count with their footprint alone. A
# hardened lane counts with its own standard cells, read from its database.
proc cell_area_of {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

set cell_area [cell_area_of $block]
set macro_area 0.0
set lane_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[info exists lane_master] && [$master getName] eq $lane_master} {
    incr lane_count
    continue
  }
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set lane_area 0.0
if {$lane_count} {
  if {![info exists ::env(OUTLINE_LANE_DB)]} {
    utl::error FLW 190 "$lane_count lanes and no OUTLINE_LANE_DB to count their cells"
  }
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(OUTLINE_LANE_DB)
  set lane_area [cell_area_of [[$lane_db getChip] getBlock]]
  set cell_area [expr {$cell_area + $lane_count * $lane_area}]
}
set factor_width [ord::dbu_to_microns [[[ord::get_db] findMaster $factor_master] getWidth]]
set row_width [expr {[llength $north_row] * $factor_width + 4 * $channel_width}]

# OUTLINE
# The core width must hold a macro row; the height follows from the area,
# and the width grows until the aspect ratio is within the limit.
set free [expr {$cell_area / $target}]
set core [expr {$free + $macro_area}]
set width [expr {max($row_width, sqrt($core / $aspect_limit))}]
set height [expr {$core / $width}]
if {$height / $width > $aspect_limit} {
  set width [expr {sqrt($core / $aspect_limit)}]
  set height [expr {$core / $width}]
}
set die_width [expr {ceil(($width + 2 * $core_margin) / 0.054) * 0.054}]
set die_height [expr {ceil(($height + 2 * $core_margin) / 0.27) * 0.27}]

set core_box [$block getCoreArea]
set placed_core [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
puts [format "database            %s" $database]
puts [format "lane cells          %d x %.0f um2" $lane_count $lane_area]
puts [format "cell area           %.0f um2" $cell_area]
puts [format "macro area          %.0f um2" $macro_area]
puts [format "utilization now     %.1f%% of %.0f um2 free core" [expr {100 * $cell_area / ($placed_core - $macro_area)}] [expr {$placed_core - $macro_area}]]
puts [format "free core at %.0f%%   %.0f um2" [expr {100 * $target}] $free]
puts [format "core                %.0f um2 (%.1f x %.1f um)" $core $width $height]
puts [format "die                 %.3f x %.3f um = %.0f um2, aspect %.2f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
