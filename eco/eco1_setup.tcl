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

# ============================================================================
# Pin access classes
# ============================================================================
# The route lets a changed cell borrow the pin access of an unchanged cell of
# the same master, orientation and track offsets (eco1_route.tcl). In run 13
# 22 resized cells had no such cell, and the router's own pin access over
# the routed block then dropped an unchanged scan flop's access point
# (DRT-1231). Such a cell is therefore stepped down to the next weaker drive
# of its function and placed again, until every changed cell has a peer.
set tech [[ord::get_db] getTech]
set offsets {}
foreach level {1 2} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend offsets x [lindex [$grid getGridPatternX $i] 2]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend offsets y [lindex [$grid getGridPatternY $i] 2]
    }
  }
}

proc access_class {inst} {
  lassign [$inst getOrigin] x y
  set key [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach {axis pitch} $::offsets {
    lappend key [expr {($axis eq "x" ? $x : $y) % $pitch}]
  }
  return $key
}

proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::cells_before $name] &&
                [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

set classes [dict create]
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    continue
  }
  set complete 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} &&
        [llength [$iterm getPrefAccessPoints]] == 0} {
      set complete 0
    }
  }
  if {$complete} {
    dict set classes [access_class $inst] 1
  }
}

proc barred {name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Weaker drives of the same function, strongest first
proc weaker_masters {master} {
  if {![regexp {^(.+)x(\d+)f?_(ASAP7_75t_\w+)$} [$master getName] -> base drive suffix]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${base}x(\\d+)f?_${suffix}\$" [$other getName] -> other_drive] &&
          $other_drive < $drive && ![barred [$other getName]]} {
        lappend found [list $other_drive $other]
      }
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

# Steps down every changed cell without a peer, places the changed cells
# again, and repeats, giving the masters that it stepped away from
proc step_down {} {
  set block [ord::get_db_block]
  set from [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set lonely {}
    foreach inst [$block getInsts] {
      if {![unchanged $inst] && ![dict exists $::classes [access_class $inst]]} {
        lappend lonely $inst
      }
    }
    if {[llength $lonely] == 0} {
      return $from
    }
    foreach inst $lonely {
      set weaker [lindex [weaker_masters [$inst getMaster]] 0]
      if {$weaker eq ""} {
        error "eco1_setup: [$inst getName] ([[$inst getMaster] getName]) has no weaker master to step down to"
      }
      dict incr from [[$inst getMaster] getName]
      $inst swapMaster $weaker
    }
    legalize_changed
  }
  error "eco1_setup: changed cells still share no unchanged cell's pin access after 8 rounds"
}

proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set from [step_down]
set stepped 0
dict for {name count} $from {
  incr stepped $count
}
note "$stepped steps down to a master with a pin-access peer"
note "after the steps down, estimated: [slacks]"

# The steps down cost slack (-11.9 ps on the trial), so the repair runs once
# more with the masters that lacked a peer barred, and the steps down follow
# it again.
if {$stepped > 0} {
  dict for {name count} $from {
    set_dont_use [get_lib_cells */$name]
  }
  repair_timing -setup -setup_margin 30 -max_utilization 70 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
  legalize_changed
  set again 0
  dict for {name count} [step_down] {
    incr again $count
  }
  note "second repair: $again more steps down, estimated: [slacks]"
}
check_placement -verbose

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
