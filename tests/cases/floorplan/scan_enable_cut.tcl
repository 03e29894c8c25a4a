# ----------------------------------------------------------------------------
# scan_enable_cut.tcl : one scan flop enable moved off scan_en
# ----------------------------------------------------------------------------
# Expected failure: scan
set block [ord::get_db_block]
set stray [odb::dbNet_create $block stray_enable]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $stray
    break
  }
}
