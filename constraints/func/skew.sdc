# ----------------------------------------------------------------------------
# skew.sdc : scheduled mc_clk offsets at the macros
# ----------------------------------------------------------------------------

# ============================================================================
# Offset table
# ============================================================================
# Offsets are in ps against the mean mc_clk arrival at the registers.
set scheduled_offsets {
  history_read   fakeregfile_64x64  rclk  -100
    "the read cycle carries the access time, the bypass and the checks (7 rclk input pins each)"
  history_write  fakeregfile_64x64  wclk  -60
    "50 ps hold at the 135 wclk input pins of each macro, and the write data come from the C2 register"
  trace_buffer   fakeram_256x64     clk   -80
    "50 ps hold at the 74 input pins of each macro, and the read data go to the drain register"
}

# ============================================================================
# Ideal latency before the tree
# ============================================================================
# Until the tree is built, each group's offset stands as ideal latency on its
# macro clock pins, so that placement and repair see the planned skew. The
# tree then builds the offsets with taps of the right depth.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  foreach {group master pin offset reason} $scheduled_offsets {
    set macros [get_cells -hierarchical -filter "ref_name == $master"]
    set_clock_latency -clock mc_clk $offset [get_pins -of_objects $macros -filter "lib_pin_name == $pin"]
  }
}
