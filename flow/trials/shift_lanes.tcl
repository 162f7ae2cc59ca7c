# TRIAL: LANES ONTO THE M6 GRID (run 46)
# Run 41's global route stood L0 and L2 half an M6 track off the top's
# tracks (the floorplan's former 2.16 um lane grid), and detailed route
# found no access point for L0's cg_test (DRT-0073). This moves both lanes
# up by 96 nm, onto multiples of 64 nm (M6) that stay multiples of 48 nm
# (M4), removes the M7 to M8 supply vias over a lane that then no longer
# lie inside one of its M7 straps, and writes the database for detailed
# route. The flow's floorplan now places the lanes on that grid (lane_grid_y
# 0.192), so this serves run 46 only:
#   IN=build/r41_top/5_1_grt.odb OUT=build/r46_top/5_1_grt.odb openroad -exit flow/trials/shift_lanes.tcl
read_db $::env(IN)
set block [ord::get_db_block]
foreach lane {0 2} {
  set inst [$block findInst "g_lane\\\[$lane\\\].u_lane"]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 96}]
  $inst setPlacementStatus FIRM
  puts "lane $lane at [expr {$y + 96}] ([expr {($y + 96) % 64}] mod 64, [expr {($y + 96) % 48}] mod 48)"
}
# Supply vias onto the lanes' M7 straps that no longer lie on a strap
set bad 0
set ::doomed {}
foreach lane {0 1 2 3} {
  set inst [$block findInst "g_lane\\\[$lane\\\].u_lane"]
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lassign [$inst getLocation] ox oy
        lappend shapes [list [expr {[$box xMin] + $ox}] [expr {[$box yMin] + $oy}] [expr {[$box xMax] + $ox}] [expr {[$box yMax] + $oy}]]
      }
    }
  }
  set ib [$inst getBBox]
  set vias 0; set off 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach sw [$net getSWires] {
      foreach sbox [$sw getWires] {
        if {![$sbox isVia]} continue
        set bb $sbox
        if {[$bb xMax] < [$ib xMin] || [$bb xMin] > [$ib xMax] || [$bb yMax] < [$ib yMin] || [$bb yMin] > [$ib yMax]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set vname [[$sbox getBlockVia] getName] } else { set vname [$via getName] }
        if {![string match -nocase "*M7*M8*" $vname] && ![string match -nocase "*7_8*" $vname] && ![string match -nocase "*V7*" $vname]} continue
        incr vias
        set inside 0
        foreach s $shapes {
          lassign $s x0 y0 x1 y1
          if {[$bb xMin] >= $x0 && [$bb xMax] <= $x1 && [$bb yMin] >= $y0 && [$bb yMax] <= $y1} { set inside 1; break }
        }
        if {!$inside} { incr off; lappend ::doomed $sbox }
      }
    }
  }
  puts "lane $lane: [llength $shapes] M7 supply shapes, $vias M7-M8 vias over it, $off not inside a strap"
  incr bad $off
}
puts "vias off their straps: $bad"
foreach sbox $::doomed { odb::dbSBox_destroy $sbox }
puts "[llength $::doomed] vias removed"
write_db $::env(OUT)
