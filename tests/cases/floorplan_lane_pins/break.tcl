read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [$block getTech]

# A port's pin replaced by one box of the same size centred at x, y (um)
proc move_pin {name x y {layer ""}} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {$layer eq ""} {
    set layer [[$box getTechLayer] getName]
  }
  set half_x [expr {[$box getDX] / 2}]
  set half_y [expr {[$box getDY] / 2}]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db_block] getTech] findLayer $layer] \
    [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  $bpin setPlacementStatus PLACED
}

# Pins off the west edge, off its layers, off the middle and into the
# corners, two too close on M4 and one between tracks. The moved west pins
# sit above the lane's own, which end below 40 um.
set east [ord::dbu_to_microns [expr {[[$block getDieArea] xMax] - 42}]]
move_pin {scan_in[0]} 60.012 0.012 M5
set half [ord::dbu_to_microns [expr {[[lindex [[lindex [[$block findBTerm {done_r[0]}] getBPins] 0] getBoxes] 0] getDX] / 2}]]
move_pin {done_r[0]} $half 46.044 M5
move_pin clk 0.042 9.756
move_pin {scan_in[1]} 0.042 0.492
move_pin {done_tag[0]} $east 40.044
move_pin {done_tag[1]} 0.042 50.028 M4
move_pin {done_tag[2]} 0.042 50.076 M4
move_pin {done_tag[3]} 0.042 48.0 M4

# Signals and clocks routed up to M8
$block setMaxRoutingLayer 8
$block setMaxLayerForClock 8

# VSS loses its last M7 pin, VDD gets one on M6 and a strap on M8
set bterm [$block findBTerm VSS]
set boxes {}
foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
foreach box [lrange $boxes 0 end-1] {
  odb::dbBox_create $bpin [$tech findLayer M7] {*}$box
}
$bpin setPlacementStatus FIRM

set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
odb::dbBox_create $bpin [$tech findLayer M6] 1000 1000 2000 1288
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M8] 1000 1000 129000 1800 STRIPE

write_db $::env(OUT_DB)
