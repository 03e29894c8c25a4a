# ----------------------------------------------------------------------------
# core_oversized.tcl : core widened to half the planned utilization
# ----------------------------------------------------------------------------
# Expected failure: utilization
set block [ord::get_db_block]
set die  [$block getDieArea]
set core [$block getCoreArea]
set width [expr {2 * [$die dx]}]
$block setDieArea [odb::Rect x 0 0 $width [$die dy]]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {$width - [$core xMin]}] [$core yMax]]
