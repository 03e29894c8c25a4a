# ----------------------------------------------------------------------------
# check_cells.tcl : threshold mix, hold buffers and utilization
# ----------------------------------------------------------------------------
# Limits and their sources
set slvt_limit          28.0         ;# specification
set hold_limit           8           ;# specification, share must be under it
set aspect_target        1.6         ;# specification
set aspect_tolerance     0.01        ;# flow guard
set utilization_target  50.0         ;# specification, at the floorplan
set utilization_window  {49.2 50.8}  ;# Design Plan, section 9

read_db $::env(CHECK_DB)

# The floorplan goes into a database of its own, since the routed design
# holds the one that read_db fills.
set floorplan_block NULL
if {[info exists ::env(CHECK_FLOORPLAN_DB)] && [file readable $::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
  set floorplan_block [[$floorplan_db getChip] getBlock]
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_cells: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
  puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc area_of {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ============================================================================
# Cell census
# ============================================================================
# Fill and taps are physical only and count neither as cells nor as area.
# Hold buffers are the resizer's hold* instances and the ECO's own eco_hold*,
# either of them with the suffix that names.tcl gives an instance named like a net.
# Cell and hold areas are summed as integers in square database units, so a
# share exactly at the limit compares equal and fails.
set cells 0
set slvt 0
set cell_area 0
set hold_area 0
set hold_count 0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master $dbu]}]
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_of $master $dbu]}]
    continue
  }
  incr cells
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_area $area
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(eco_)?hold[0-9]+(_buffer)?$} [$inst getName]]} {
    incr hold_count
    incr hold_area $area
  }
}
if {$cells == 0} {
  verdict census 0 "no standard cells in $::env(CHECK_DB)"
} else {
  set slvt_share [expr {100.0 * $slvt / $cells}]
  verdict slvt [expr {$slvt_share <= $slvt_limit}] \
    [format "%d of %d cells, %.1f %%, limit %.0f %%" $slvt $cells $slvt_share $slvt_limit]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  verdict hold_buffers [expr {100 * $hold_area < $hold_limit * $cell_area}] \
    [format "%d buffers, %.1f of %.1f um2, %.2f %%, must be under %d %%" $hold_count \
      [expr {double($hold_area) / ($dbu * $dbu)}] [expr {double($cell_area) / ($dbu * $dbu)}] $hold_share $hold_limit]

  # Figure for the run records
  puts [format "FIGURE hold_buffer_share_percent %.2f" $hold_share]
}

# ============================================================================
# Outline
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "die %.3f x %.3f um, aspect %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]

# ============================================================================
# Utilization at the floorplan
# ============================================================================
# Taps are left out, as in the outline's derivation, because their number
# follows the core and not the design.
if {$floorplan_block eq "NULL"} {
  verdict utilization 0 "no floorplan database (CHECK_FLOORPLAN_DB)"
} else {
  set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
  set floorplan_cells 0.0
  set floorplan_macros 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set floorplan_macros [expr {$floorplan_macros + [area_of $master $floorplan_dbu]}]
    } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
      set floorplan_cells [expr {$floorplan_cells + [area_of $master $floorplan_dbu]}]
    }
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set floorplan_core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy] / ($floorplan_dbu * $floorplan_dbu)}]
  set floorplan_utilization [expr {100.0 * ($floorplan_cells + $floorplan_macros) / $floorplan_core_area}]
  lassign $utilization_window low high
  verdict utilization [expr {$floorplan_utilization >= $low && $floorplan_utilization <= $high}] \
    [format "%.2f %% at the floorplan, %.1f um2 of cells and %.1f um2 of macros in %.1f um2, target %.0f %%, window %.1f to %.1f %%" \
      $floorplan_utilization $floorplan_cells $floorplan_macros $floorplan_core_area $utilization_target $low $high]
  puts [format "FIGURE floorplan_utilization_percent %.2f" $floorplan_utilization]
}

# ============================================================================
# Utilization after routing
# ============================================================================
# No limit is written down for the routed design, so its figure is reported
# only. It counts taps, as the run records do.
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area_um2 [expr {double($cell_area) / ($dbu * $dbu)}]
puts [format "FIGURE routed_utilization_percent %.1f" [expr {100.0 * ($cell_area_um2 + $tap_area + $macro_area) / $core_area}]]

if {$failures} {
  puts "CHECK-CELLS FAIL: $failures checks failed"
  exit 1
}
puts "CHECK-CELLS PASS"
