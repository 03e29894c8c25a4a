# ----------------------------------------------------------------------------
# eco1_setup.tcl : setup repair of the new cells on the routed change
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/eco1_3_route.odb

# Renamed as the SPEF's writer renamed them (names.tcl), before the
# constraints are read
source $::env(FLOW_DIR)/names.tcl
rename_net_named_instances eco1_setup

apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set reports $build/reports
set report [open $reports/eco1_4_setup_repair.txt w]

proc note {text} {
  puts "eco1_setup: $text"
  puts $::report $text
}

proc slacks {} {
  return [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# ============================================================================
# Timing of the routed change
# ============================================================================
# On run 11 the routed nets of the new cones carried four to five times the
# capacitance of their placement estimate (5 to 12 fF against 0.5 to 2.5 fF),
# because they detour around the held wires, and the bit-12 paths fell from
# +322 ps estimated to -220 ps. They are repaired here on the extracted
# parasitics, and only the new cells may change.
estimate_parasitics -placement
read_spef -corner ss $build/eco1_4_setup_before.spef
read_spef -corner ff $build/eco1_4_setup_before.spef
note "before: [slacks]"

set cells_before [dict create]
set frozen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![string match eco1_* $name]} {
    lappend frozen $name
  }
}
set_dont_touch [get_cells $frozen]

# ============================================================================
# Repair
# ============================================================================
# The repair works to 30 ps, so that the margin survives the route of the
# resized cells' nets. It only resizes and swaps pins: a buffer insertion
# next to a frozen driver stopped the resizer (RSZ-3006 on net _000465_ on
# run 11), and the threshold swaps would reach for barred cells.
global_route -start_incremental
repair_timing -setup -setup_margin 30 -max_utilization 70 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
note "after the repair, estimated: [slacks]"

# Cells that the repair adds take the ECO's prefix, so that later steps and
# the records know them as new.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] && ![string match eco1_* $name]} {
    $inst rename "eco1_setup_$name"
    incr renamed
  }
}

# Only changed cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco1_4_setup_congestion.rpt

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {![string match eco1_* $name]} {
      error "eco1_setup: frozen cell $name was changed"
    }
    lappend changed $name
  }
}
set handle [open $build/eco1_4_setup_cells.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
note "[llength $changed] new or resized cells, $renamed of them added by the repair"

write_db $build/eco1_4_setup_placed.odb
close $report
