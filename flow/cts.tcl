# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro taps and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl

read_db $build/4_2_scan.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# mc_clk trunk
# ============================================================================
# The mc_clk pin is on the west edge and the root mux near the centre of the
# die. Two trunk buffers split the 110 um run, so that the root sees a sharp
# edge and the tree is built from the centre.
set mux [$block findInst u_mc_clock_mux.u_clock_select]
set mux_x [expr {double([lindex [$mux getLocation] 0]) / $dbu}]
set mux_y [expr {double([lindex [$mux getLocation] 1]) / $dbu}]
set trunk_net mc_clk
foreach share {0.35 0.70} {
  set trunk [insert_buffer -net $trunk_net -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$share * $mux_x}] $mux_y] -buffer_name mc_clk_trunk -net_name mc_clk_trunk]
  set trunk_net [[[[$block findInst [get_full_name $trunk]] findITerm Y] getNet] getName]
}

# ============================================================================
# Trees
# ============================================================================
# The macros leave the tree builder, which would otherwise put them on a
# macro tree of their own, and are hung on taps of the register tree after.
detach_macro_clocks

repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
repair_clock_nets

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1

write_db $build/5_1_cts.odb

