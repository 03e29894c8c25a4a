# ----------------------------------------------------------------------------
# clocks.sdc : functional clocks and mode selection
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
create_clock -name mc_clk  -period 1250  [get_ports mc_clk]
create_clock -name trc_clk -period 2000  [get_ports trc_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 35  [get_clocks mc_clk]
set_clock_uncertainty -setup 60  [get_clocks trc_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold  10  [get_clocks {mc_clk trc_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Functional mode selects the functional clock at every root mux, and scan
# shift is off, so that scan_clk and the scan inputs reach no register.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is held low in functional mode, so that every scan flop
# captures through D and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
