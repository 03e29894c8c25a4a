# ----------------------------------------------------------------------------
# floorplan_step_up.tcl : floorplan one outline step larger
# ----------------------------------------------------------------------------
# Expected failure: utilization
# The die and core grow by one step of the outline rule, 2.16 um of core
# height with the die width following at 1.6:1.
set die  [$floorplan_block getDieArea]
set core [$floorplan_block getCoreArea]
set step [expr {round(2.16 * [$floorplan_block getDbUnitsPerMicron])}]
set width  [expr {[$die dx] + round(1.6 * $step)}]
set height [expr {[$die dy] + $step}]
$floorplan_block setDieArea [odb::Rect x 0 0 $width $height]
$floorplan_block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {$width - [$core xMin]}] [expr {$height - [$core yMin]}]]
