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
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db_block] getTech] findLayer $layer] \
    [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  $bpin setPlacementStatus $status
}

# East port over the north macro row, west port in the halo of the south
# row, clk off the middle, a scan port in the halo at the east end, a TAP
# port east of the corner, test_mode on the north edge and an east port on
# the south edge's layer, all on tracks of their layers
move_pin {det_addr[0]} 275.304 330.012
move_pin {s_axis_tdata[0]} 0.042 86.508
move_pin clk 0.042 99.996
move_pin {scan_in[0]} 273.996 0.042
move_pin tck 60.012 0.042
move_pin test_mode 200.012 411.708
move_pin {det_addr[1]} 275.304 200.028 M5

# Stream port between two M4 tracks
move_pin {s_axis_tdata[1]} 0.042 200.0

write_db $::env(OUT_DB)
