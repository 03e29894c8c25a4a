# ----------------------------------------------------------------------------
# global_place.tcl : port buffers, global placement and legalization
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/3_pdn.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)

buffer_ports

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Legalize once here, so that the CI checks judge rows, halos and supplies on
# cells that stand on their sites.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $build/4_1_global_place.odb
