read_db $::env(IN_DB)
set block [ord::get_db_block]

proc lane {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> found] && $found == $index} {
      return $inst
    }
  }
  error "no lane $index"
}

# A fixed instance is freed for the move and fixed again.
proc move {inst dx dy {orient ""}} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  if {$orient ne ""} { $inst setOrient $orient }
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# L1 half a grid step north, toward L0
move [lane 1] 0 1080

# L3 37.5 um east, off the grid and past the core, with its scan enable
# floating
move [lane 3] 37500 0
set pin [[lane 3] findITerm scan_en]
$pin disconnect
$pin connect [odb::dbNet_create $block lane_scan_enable_floating]

# L2 mirrored, so its loads face east
move [lane 2] 0 0 MY

# L0 clock pin floating, and L0 no longer fixed
set pin [[lane 0] findITerm clk]
$pin disconnect
$pin connect [odb::dbNet_create $block lane_clock_floating]
[lane 0] setPlacementStatus PLACED

write_db $::env(OUT_DB)
