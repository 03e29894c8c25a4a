# ----------------------------------------------------------------------------
# stream_pin_west.tcl : an AXI4-Stream pin moved to the west edge
# ----------------------------------------------------------------------------
# Expected failure: pin_sides
set bterm [[ord::get_db_block] findBTerm m_axis_tvalid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [$box getDY]
    set width [$box getDX]
    set y [$box yMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] 0 $y [expr {max($width, $height)}] [expr {$y + min($width, $height)}]
$bpin setPlacementStatus PLACED
