# ----------------------------------------------------------------------------
# trace_buffer_shifted.tcl : one trace buffer macro moved off its strip
# ----------------------------------------------------------------------------
# Expected failure: macro_place
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 6000}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
