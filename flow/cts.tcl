# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro taps and timing repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_clocks.tcl

read_db $build/4_2_scan.odb
apply_dont_use
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/parasitics.tcl

set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# mc_clk trunk
# ============================================================================
# The mc_clk pin is on the west edge, level with the centre of the die. The
# root mux is moved from where the placer left it to the centre of the core,
# so that the trunk runs straight and the weak AO22 drives only the adjacent
# root buffers. Two BUFx16f split the run into three equal parts.
set mux [$block findInst u_mc_clock_mux.u_clock_select]
set core [$block getCoreArea]
$mux setLocation [$core xCenter] [$core yCenter]
$mux setPlacementStatus PLACED

set pin [[lindex [[$block findBTerm mc_clk] getBPins] 0] getBBox]
set pin_x [expr {double([$pin xCenter]) / $dbu}]
set pin_y [expr {double([$pin yCenter]) / $dbu}]
set mux_x [expr {double([$core xCenter]) / $dbu}]
set mux_y [expr {double([$core yCenter]) / $dbu}]
set trunk_net mc_clk
set trunk_cells {}
foreach share {0.33 0.67} {
  set x [expr {$pin_x + $share * ($mux_x - $pin_x)}]
  set y [expr {$pin_y + $share * ($mux_y - $pin_y)}]
  set trunk [insert_buffer -net $trunk_net -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name mc_clk_trunk -net_name mc_clk_trunk]
  lappend trunk_cells [$block findInst [get_full_name $trunk]]
  set trunk_net [[[[lindex $trunk_cells end] findITerm Y] getNet] getName]
}

# ============================================================================
# Trees
# ============================================================================
# The macros leave the tree builder, which would otherwise put them on a
# macro tree of their own, and are hung on taps of the register tree after.
detach_macro_clocks

# ============================================================================
# Gate split
# ============================================================================
# Each register's gate inputs are recorded first, and the split netlist must
# give every register a gate on the same master, CLK, ENA and SE nets.
proc gate_inputs {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [list [[$inst getMaster] getName]]
    foreach pin {CLK ENA SE} {
      lappend inputs [[[$inst findITerm $pin] getNet] getName]
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inputs
      }
    }
  }
  return $found
}

set gated_before [gate_inputs]
source $::env(FLOW_DIR)/clock_gate_split.tcl
set gated_after [gate_inputs]
set changed 0
dict for {sink inputs} $gated_before {
  if {![dict exists $gated_after $sink] || [dict get $gated_after $sink] ne $inputs} {
    puts "gate split: $sink lost its gate inputs $inputs"
    incr changed
  }
}
if {$changed || [dict size $gated_after] != [dict size $gated_before]} {
  error "gate split: $changed of [dict size $gated_before] gated registers changed gate inputs"
}
puts "gate split: [dict size $gated_after] gated registers keep their gate inputs"

# ============================================================================
# High-fanout signal nets
# ============================================================================
source $::env(FLOW_DIR)/fanout_tree.tcl

# ============================================================================
# Gate sizing
# ============================================================================
# Every gate drives its cluster of at most 24 registers directly. The gate is
# sized to its load, and its output net is left out of the tree builder, which
# would otherwise put two buffer levels behind it. ICGx3 to ICGx5 have the
# input capacitance of ICGx1, so the upper tree sees no change.
set gate_sizes {6 ICGx3 12 ICGx4 24 ICGx5}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
  foreach {limit size} $gate_sizes {
    if {$loads <= $limit} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  dict incr sized $size
}
puts "gate sizing: $sized"

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_cts_config -skip_nets [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]]

# ============================================================================
# Tree builder
# ============================================================================
# The gates are the tree builder's macro sinks. Clusters of up to 12 gates
# within 25 um keep the leaf wires short, where the default of 4 gates within
# 84 um left leaf stages of up to 67 ps.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -macro_clustering_size 12 \
  -macro_clustering_max_diameter 25
repair_clock_nets

# ============================================================================
# Shared clock path
# ============================================================================
# The trunk, the root mux and the top four buffer levels below it carry
# every register's clock alike, so SLVT there shortens the insertion delay
# without moving skew. Every path from the mux to a register passes four
# buffers of those levels, so the balance of the tree builder holds. A
# register or gate on the mux or on one of the first three levels would
# break that, and stops the stage.
set shared_levels 4
set shared_cells [concat $trunk_cells [list $mux]]
set level_cells [list $mux]
for {set level 0} {$level < $shared_levels} {incr level} {
  set next {}
  foreach driver $level_cells {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match macro_clock* [$sink getName]]} {
        continue
      }
      if {![string match BUF* [[$sink getMaster] getName]]} {
        error "shared clock path: level $level drives [$sink getName], not a buffer"
      }
      lappend next $sink
    }
  }
  set shared_cells [concat $shared_cells $next]
  set level_cells $next
}
foreach inst $shared_cells {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL fast]} {
    error "shared clock path: [$inst getName] is a $master"
  }
  $inst swapMaster [[ord::get_db] findMaster $fast]
  puts "shared clock path: [$inst getName] $master to $fast"
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1

write_db $build/5_1_cts.odb

set_propagated_clock [all_clocks]
report_clock_figures $build/reports/5_1_cts_clocks.txt

