read_db $::env(IN_DB)

# L0 five grid steps north, into the halo of the north macro row
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sqrd_lane" && [regexp {g_lane\\?\[0\\?\]} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 5 * 2160}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(OUT_DB)
