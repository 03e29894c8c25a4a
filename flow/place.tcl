# ----------------------------------------------------------------------------
# place.tcl : repair, legalization and placed timing at SS
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/4_1_global_place.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)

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
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 > $reports/4_place_hold.txt
# Placed cells by kind, taps and endcaps apart
set counts [dict create cells 0 taps 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  switch -regexp -- $master {
    {^TAPCELL}   { dict incr counts taps; continue }
    {^fake}      { set kind macros }
    {^(DFF|SDF)} { set kind flops }
    {^ICG}       { set kind clock_gates }
    {^(BUF|HB)}  { set kind buffers }
    {^TIE}       { set kind ties }
    default      { set kind logic }
  }
  dict incr counts $kind
  dict incr counts cells
}
set report [open $reports/4_place_cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-12s %8d" $kind $count]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report [format "%-12s %8.0f um2 with taps and macros, %.1f %% of the core" area $area [expr {100.0 * $area / $core_area}]]
close $report

write_db $build/4_place.odb
