# ----------------------------------------------------------------------------
# eco1_timing.tcl : estimated timing of the placed ECO 1 change
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

# Timing runs in a session of its own: in the placing session, OpenSTA
# crashed in its first path search after the legalizer and insert_buffer
# had changed the database.
read_db $build/eco1_2_place.odb

# The start database's SPEF names instances as the frozen ECO stage renamed
# them (names.tcl). OpenSTA crashed in its path search when they were renamed
# after the constraints were read.
source $::env(FLOW_DIR)/names.tcl
rename_net_named_instances eco1_timing

apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set reports $build/reports
set report [open $reports/eco1_timing.txt w]

proc note {text} {
  puts "eco1_timing: $text"
  puts $::report $text
}

# ============================================================================
# Estimated timing
# ============================================================================
# The frozen nets are timed on the start database's extracted parasitics,
# and the new nets on the placement estimate, as the frozen ECO stage does.
estimate_parasitics -placement
read_spef $::env(ECO1_START_SPEF)
read_spef -corner ff $::env(ECO1_START_SPEF)

set targets {}
set handle [open $::env(ECO1_REGISTERS)]
set names {}
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend names [string trim $line]
  }
}
close $handle
foreach name $names {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
  if {[llength $pin] != 1} {
    error "eco1_timing: no D pin of $name"
  }
  lappend targets $pin
}
report_checks -path_delay max -to $targets -group_path_count 4 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/eco1_timing_ends.txt
report_checks -path_delay min -to $targets -group_path_count 4 -endpoint_path_count 1 -format end -digits 1 \
  >> $reports/eco1_timing_ends.txt
note [format "worst setup %.1f ps, worst hold %.1f ps (whole block)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -to $targets -group_path_count 4 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/eco1_timing_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/eco1_timing_paths.txt
close $report
