# ----------------------------------------------------------------------------
# cell_in_halo.tcl : a standard cell moved into a macro halo
# ----------------------------------------------------------------------------
# Expected failure: halos
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 500}] [expr {[$box yMin] + 2700}]
    break
  }
}
