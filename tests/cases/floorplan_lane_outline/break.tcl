read_db $::env(IN_DB)
set block [ord::get_db_block]

# Die and core twice as tall, so the same cells fill half the core
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect 0 0 [$die xMax] [expr {2 * [$die yMax]}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [$die yMax]}]]

write_db $::env(OUT_DB)
