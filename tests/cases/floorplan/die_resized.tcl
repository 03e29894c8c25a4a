# ----------------------------------------------------------------------------
# die_resized.tcl : die grown at the planned aspect after freeze
# ----------------------------------------------------------------------------
# Expected failure: frozen_outline
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set width  [expr {[$die dx] + round(1.6 * $step)}]
set height [expr {[$die dy] + $step}]
$block setDieArea [odb::Rect x 0 0 $width $height]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {$width - [$core xMin]}] [expr {$height - [$core yMin]}]]
