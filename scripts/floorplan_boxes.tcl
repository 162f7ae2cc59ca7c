read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set cells [expr {[info exists ::env(CELLS)] && $::env(CELLS)}]
set straps [expr {[info exists ::env(STRAPS)] ? $::env(STRAPS) : ""}]

# INSTANCES
# SRAM macros and hardened blocks are told apart by whether their master
# has a lib cell with a memory, which the database doesn't hold, so by name.
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "macro" : "block"}]
    puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getOrient]"
  } elseif {$cells && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    puts $out "cell [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# SUPPLY STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in $straps} {
        puts $out "strap_$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}
close $out
