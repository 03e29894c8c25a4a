# ----------------------------------------------------------------------------
# cts_repair.tcl : macro clock taps, propagated timing and repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl

read_db $build/5_1_cts.odb
apply_dont_use

# The tree is built, so the constraints give propagated clocks and port
# budgets against the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)
estimate_parasitics -placement

# ============================================================================
# Macro clock taps
# ============================================================================
# The second pass starts from the taps of the first, with the mean that
# they leave, and tries further nets for the pins still off target.
set ::tap_buffer_cell    BUFx8_ASAP7_75t_L
set ::macro_buffer_cell  BUFx12f_ASAP7_75t_L
hang_macro_clocks 4
hang_macro_clocks 4
detailed_placement
estimate_parasitics -placement
report_clock_figures $build/reports/5_cts_taps_clocks.txt

report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ============================================================================
# Timing repair
# ============================================================================
# The hold margin of 8 ps covers the step from placement parasitics to the
# extracted layout. At 15 ps about 7,000 endpoints, most of them scan links
# with 8 to 15 ps of slack, would have taken a buffer each.
# The split clock gates put their SE pins on one scan-enable net of about
# 150 loads. Run 6 left it at 0.398 ns on routed parasitics against the
# Liberty limit of 0.32 ns, with placement estimates under the limit, so
# the design repair aims 20% under the slew limit and 10% under the
# capacitance limit.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 8 -max_utilization 70

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
set reports $build/reports
report_clock_skew -setup -digits 1 > $reports/5_cts_skew.txt
report_worst_slack -max -digits 1 > $reports/5_cts_wns.txt
report_tns -max -digits 1 >> $reports/5_cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_cts_wns.txt
report_tns -min -digits 1 >> $reports/5_cts_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/5_cts_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $reports/5_cts_hold.txt
report_clock_figures $reports/5_cts_clocks.txt

write_db $build/5_cts.odb

# ============================================================================
# Slew with margin
# ============================================================================
source $::env(FLOW_DIR)/slew_margin.tcl
report_slew_margin $reports/5_cts_slew.txt
