read_db $::env(IN_DB)
set block [ord::get_db_block]

# Die 1.6 times as tall as wide, core and pins unchanged
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {[$die xMax] * 8 / 5}]]

write_db $::env(OUT_DB)
