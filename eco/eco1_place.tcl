# ----------------------------------------------------------------------------
# eco1_place.tcl : ECO 1 cells into free sites, judged on estimates
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $build/eco1_1_netlist.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set report [open $reports/eco1_place.txt w]

proc note {text} {
  puts "eco1_place: $text"
  puts $::report $text
}

# ============================================================================
# Legalization
# ============================================================================
# Every frozen cell is locked, so the legalizer moves only the new cells,
# from where eco1_netlist.py put them to the nearest free sites.
set dbu [$block getDbUnitsPerMicron]
proc new_cell {inst} {
  return [string match eco1_* [$inst getName]]
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![new_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

set wanted [dict create]
foreach inst [$block getInsts] {
  if {[new_cell $inst]} {
    dict set wanted [$inst getName] [$inst getLocation]
  }
}
set locked [legalize_new_cells]

set total 0.0
set worst 0.0
dict for {name location} $wanted {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set total [expr {$total + $moved}]
  set worst [expr {max($worst, $moved)}]
}
note "[dict size $wanted] new cells legalized, $locked frozen cells locked"
note [format "displacement from the wanted place: mean %.2f um, largest %.2f um" \
  [expr {$total / max(1, [dict size $wanted])}] $worst]

# ============================================================================
# Taps on frozen nets
# ============================================================================
# A frozen net that feeds four or more new pins gives them to buffers of
# their own, one for each cluster of up to 12 pins within 20 um, so that the
# frozen driver sees one or a few more inputs. Without them the shadow's
# rank register drove 94 pins at a 564 ps slew, and frozen checks of the
# rank timing lost up to 230 ps.
source $::env(FLOW_DIR)/bisect.tcl
set tapped_nets 0
set taps 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set frozen_driver 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![new_cell $inst]} {
      set frozen_driver 1
    }
    if {[$iterm isInputSignal] && [new_cell $inst]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    set frozen_driver 1
  }
  if {!$frozen_driver || [llength $sinks] < 4} {
    continue
  }
  incr tapped_nets
  foreach cluster [bisect_sinks $sinks 12 [expr {20 * $dbu}]] {
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set load_pins [lmap sink $cluster {get_pins [string map {[ \\[ ] \\]} [lindex $sink 0]]}]
    insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $cx $cy] -buffer_name eco1_tap -net_name eco1_tap_net
    incr taps
  }
}
note "$taps tap buffers on $tapped_nets frozen nets"
legalize_new_cells
check_placement -verbose

write_db $build/eco1_2_place.odb
close $report
