# ----------------------------------------------------------------------------
# names.tcl : instances that carry a net's name
# ----------------------------------------------------------------------------
# insert_buffer numbers the trunk buffers and their nets from one counter,
# so a buffer can carry the name of another buffer's net, which Verilog and
# SPEF readers refuse (the SPEF pin mc_clk_trunk8953:12 is then not found).
# Such instances are renamed before a netlist or SPEF is written.
proc rename_net_named_instances {stage} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename "${name}_buffer"
      puts "$stage: instance $name renamed, a net has its name"
    }
  }
}
