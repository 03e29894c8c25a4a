# ----------------------------------------------------------------------------
# m7_band_missing.tcl : one reserved M7 band left out
# ----------------------------------------------------------------------------
# Expected failure: m7_bands
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}
