# ----------------------------------------------------------------------------
# core_shrunk.tcl : the top third of the rows removed
# ----------------------------------------------------------------------------
# Expected failure: utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 3}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $cut} {
    odb::dbRow_destroy $row
  }
}
