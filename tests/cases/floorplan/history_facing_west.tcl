# ----------------------------------------------------------------------------
# history_facing_west.tcl : history macros turned to face the shadows
# ----------------------------------------------------------------------------
# Expected failure: orientation
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
