# ----------------------------------------------------------------------------
# scan.tcl : scan chains, scan enable tree and port buffers
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_place.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)

source $::env(FLOW_DIR)/scan_stitch.tcl

# ============================================================================
# Scan enable tree
# ============================================================================
# scan_en is a constant in both modes, so buffer_ports and repair_design left
# it with one driver for every flop and clock gate. The case analysis is
# lifted for this session only, so that repair builds its fanout tree.
set bterm [$block findBTerm scan_en]
set box [[lindex [$bterm getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {double([$box xMin]) / $dbu}]
set y [expr {double([$core yMax]) / $dbu - 2.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] -buffer_name scan_enable_input
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Electrical repair of the new nets
# ============================================================================
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes ss -fields {fanout} -digits 1

write_db $build/4_2_scan.odb
