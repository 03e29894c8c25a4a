# ----------------------------------------------------------------------------
# global_route.tcl : global routing, antennas and estimated timing
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl

read_db $build/5_cts.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)
set reports $build/reports

# ============================================================================
# Global route
# ============================================================================
# Run 4 routed globally with 0.25 on every layer and left M2 at 46.6% and M3
# at 41.2%, with M4 to M6 under 21%. Its first detailed-route pass then took
# 69 minutes and left about 21,000 markers, 16,000 of them on M2, where the
# router also needs the tracks for pin access. More of M2 and M3 is kept
# back here, so that the global router moves long wires up. The placer does
# not see these figures, since they are set after placement.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# The M7 bands of the parent are obstructions in the floorplan, so the router
# sees only the two thirds of M7 that the block may use.
global_route -congestion_report_file $reports/6_1_congestion.rpt -verbose

# ============================================================================
# Antennas
# ============================================================================
# The ASAP7 technology LEF carries no antenna rules, so both commands are
# expected to find nothing. They stay so that a rule added to the LEF is seen.
repair_antennas
check_antennas -report_file $reports/6_1_antenna.txt

# ============================================================================
# Repair on routed estimates
# ============================================================================
# The routes that leave M2 and M3 are longer than the placement estimate, so
# a few window-to-merge paths and scan hold paths miss by up to 14 ps here.
# They are repaired before detailed routing, and the nets that the repair and
# legalization touch are routed again.
#
# Run 6 showed, at sign-off's fast corner, two scan inputs 6 and 13 ps short
# of hold and three scan links under 1 ps short, after a repair with a
# margin of 5 ps here. The margin is 8 ps now, and the scan inputs' hold
# budget is tightened by 15 ps in this session only (the committed SDC is
# unchanged), so that their first scan links get the delay that sign-off
# needs. The design repair on routed estimates catches slew that the
# placement estimate missed, such as the scan-enable net of the split clock
# gates.
source $::env(FLOW_DIR)/hold_tighten.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -max_utilization 70
repair_timing -hold -hold_margin 8 -max_utilization 70
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair.rpt

# ============================================================================
# Timing on routed estimates
# ============================================================================
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/6_1_grt_wns.txt
report_tns -max -digits 1 >> $reports/6_1_grt_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_1_grt_wns.txt
report_tns -min -digits 1 >> $reports/6_1_grt_wns.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/6_1_grt_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 > $reports/6_1_grt_hold.txt
report_clock_figures $reports/6_1_grt_clocks.txt

write_db $build/6_1_grt.odb

# ============================================================================
# Slew with margin
# ============================================================================
source $::env(FLOW_DIR)/slew_margin.tcl
report_slew_margin $reports/6_1_grt_slew.txt
