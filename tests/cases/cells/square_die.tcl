# Expected failure: outline
# The die is redrawn square with the same height.
set block [ord::get_db_block]
set die [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]
$block setDieArea $square
