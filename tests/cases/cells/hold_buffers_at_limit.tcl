# ----------------------------------------------------------------------------
# hold_buffers_at_limit.tcl : hold buffers at exactly 8% of cell area
# ----------------------------------------------------------------------------
# Expected failure: hold_buffers
# BUFx2 hold buffers and INVx1 cells are added in the numbers that bring the
# hold buffers to exactly 8% of the standard-cell area. The counts are solved
# on the database that is read, so the case holds as the layout changes.
set block [ord::get_db_block]
set hold_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set other_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]

# Census as the check takes it
set base_area 0
set base_hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr base_area $area
  if {[regexp {^(eco_)?hold[0-9]+(_buffer)?$} [$inst getName]]} {
    incr base_hold $area
  }
}

# Counts for exactly 8%
# With C and H the cell and hold-buffer area found above, n hold buffers of
# area a and m inverters of area b give exactly 8% when
# 92 n a - 8 m b = 8 C - 100 H. A BUFx2 is 5 sites and an INVx1 is 3, so a
# solution turns up within six values of n.
set hold_unit  [expr {[$hold_master getWidth] * [$hold_master getHeight]}]
set other_unit [expr {[$other_master getWidth] * [$other_master getHeight]}]
set excess [expr {8 * $base_area - 100 * $base_hold}]
set hold_added [expr {($excess + 92 * $hold_unit - 1) / (92 * $hold_unit)}]
set other_added -1
for {set step 0} {$step < 24} {incr step} {
  set rest [expr {92 * $hold_added * $hold_unit - $excess}]
  if {$rest % (8 * $other_unit) == 0} {
    set other_added [expr {$rest / (8 * $other_unit)}]
    break
  }
  incr hold_added
}
if {$other_added < 0} {
  error "hold_buffers_at_limit: no mix of BUFx2 and INVx1 gives exactly 8%"
}

puts "hold_buffers_at_limit: adding $hold_added hold buffers and $other_added inverters"
for {set index 0} {$index < $hold_added} {incr index} {
  odb::dbInst_create $block $hold_master hold[expr {900000 + $index}]
}
for {set index 0} {$index < $other_added} {incr index} {
  odb::dbInst_create $block $other_master area_inverter$index
}
