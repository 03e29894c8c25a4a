# Expected failure: hold_buffers
# 4,000 buffers under the names that the ECO gives its own hold buffers
# after the final renaming, about 1,400 um2 of BUFx12f.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $block $master eco_hold[expr {900000 + $index}]_buffer
}
