# ----------------------------------------------------------------------------
# place.tcl : repair, legalization and placed timing at SS
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_1_global_place.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count 8

# ============================================================================
# Electrical repair
# ============================================================================
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ============================================================================
# Setup repair with ideal clocks
# ============================================================================
# Hold waits for the tree, because ideal clocks would ask for buffers that the
# built skew does not need.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -max_utilization 70

detailed_placement
check_placement -verbose
optimize_mirroring

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
set reports $build/reports

report_worst_slack -max -digits 1 > $reports/4_place_wns.txt
report_tns -max -digits 1 >> $reports/4_place_wns.txt
report_worst_slack -min -digits 1 >> $reports/4_place_wns.txt

report_checks -path_delay max -scenes ss -group_path_count 40 -format end -digits 1 > $reports/4_place_endpoints.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.txt
report_design_area > $reports/4_place_area.txt
report_cell_usage >> $reports/4_place_area.txt

write_db $build/4_place.odb
