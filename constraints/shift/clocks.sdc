# ----------------------------------------------------------------------------
# clocks.sdc : scan shift clock and mode selection
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Every root mux selects scan_clk in shift, so that the three functional trees
# carry the shift clock and no functional clock is defined.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the scan enable high, so that every scan flop takes SI and
# every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
