# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, DEF and parasitics
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/6_3_fill.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)
set reports $build/reports

# Instances that carry a net's name are renamed before the netlist is
# written (names.tcl).
source $::env(FLOW_DIR)/names.tcl
set block [ord::get_db_block]
rename_net_named_instances final

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# ============================================================================
# Extraction
# ============================================================================
# The platform ships one set of extraction rules, so both corners get the
# same parasitics and differ by their Liberty.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# ============================================================================
# Timing with extracted parasitics
# ============================================================================
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

report_worst_slack -max -digits 1 > $reports/6_final_wns.txt
report_tns -max -digits 1 >> $reports/6_final_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.txt
report_tns -min -digits 1 >> $reports/6_final_wns.txt
report_clock_skew -setup -digits 1 > $reports/6_final_skew.txt
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
