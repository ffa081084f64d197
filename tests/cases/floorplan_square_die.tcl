# Writes the placed block with a square die, for the outline check to fail on
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]
write_db $::env(OUT_ODB)
