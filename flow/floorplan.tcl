# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, M7 bands and taps
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top
apply_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Netlist preparation
# ============================================================================
# Synthesis buffers go before sizing, and repair puts back what timing needs.
remove_buffers

source $::env(FLOW_DIR)/scan_swap.tcl

# ============================================================================
# Outline
# ============================================================================
# The outline was derived at RTL freeze from the measured cell and macro area
# at 50% utilization and 1.6:1, and is fixed from then on. The margin and the
# core height are multiples of 2.16 um, which is both eight rows and 45 M4
# tracks, so that macros flush with either core edge have their pins on track.
set die_width  210.816
set die_height 131.760
set margin     2.16
set site_width 0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [expr {$die_height - 2.0 * $margin}]
set core_width  [expr {floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================
# The floorplan table gives the strips for its first outline, 186 um wide.
# Their west edges scale with the measured die, so that each region keeps its
# share of the width, and the strips keep the widths of their macros and
# halos. The history macros face east toward the checkers. The trace buffer
# stands in two columns back to back, pins west on the west column and east
# on the east column.
set halo         2.0
set plan_width   186.0
set m4_pitch     0.048

proc micron {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

set history_x [micron [expr {48.0 * $die_width / $plan_width}]]
set trace_x   [micron [expr {120.4 * $die_width / $plan_width}]]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc north_y {core_uy height pitch} {
  return [expr {floor(($core_uy - $height) / $pitch + 1e-6) * $pitch}]
}

set history [macros_of fakeregfile_64x64]
set trace   [macros_of fakeram_256x64]
if {[llength $history] != 2 || [llength $trace] != 4} {
  error "floorplan: expected 2 history and 4 trace buffer macros, found [llength $history] and [llength $trace]"
}

set history_master [[ord::get_db] findMaster fakeregfile_64x64]
set trace_master   [[ord::get_db] findMaster fakeram_256x64]
set history_height [expr {double([$history_master getHeight]) / $dbu}]
set trace_width    [expr {double([$trace_master getWidth]) / $dbu}]
set trace_height   [expr {double([$trace_master getHeight]) / $dbu}]

# Subchannel 0 sorts first and takes the south half.
set x [micron [expr {$history_x + $halo}]]
place_macro -macro_name [lindex $history 0] -location [list $x $core_ly] -orientation MY -exact
place_macro -macro_name [lindex $history 1] \
  -location [list $x [micron [north_y $core_uy $history_height $m4_pitch]]] -orientation MY -exact

set west_x [micron [expr {$trace_x + $halo}]]
set east_x [micron [expr {$west_x + $trace_width}]]
set top_y  [micron [north_y $core_uy $trace_height $m4_pitch]]
place_macro -macro_name [lindex $trace 0] -location [list $west_x $core_ly] -orientation R0 -exact
place_macro -macro_name [lindex $trace 1] -location [list $west_x $top_y]   -orientation R0 -exact
place_macro -macro_name [lindex $trace 2] -location [list $east_x $core_ly] -orientation MY -exact
place_macro -macro_name [lindex $trace 3] -location [list $east_x $top_y]   -orientation MY -exact

# Tapcell cuts the rows around each macro. A hard blockage over the macro
# and its halo keeps the global placer out of the halo as well, because it
# spreads cells over the whole core and not only over the rows.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# ============================================================================
# Soft blockages
# ============================================================================
# Any gap under 10 um between a macro's halo and the core edge, or between
# two halos, is given a soft blockage, so that the global placer does not
# fill a channel whose cells could not be reached by routing.
set channel_min 10.0
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list \
    [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}

proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Each halo looks north and east to the nearest halo that faces it, and
# south and west only to the core edge, so that every channel is seen once.
set soft_blockages 0
foreach box $boxes {
  lassign $box lx ly ux uy
  set north $core_uy
  set east  $core_ux
  set south $core_ly
  set west  $core_lx
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$olx < $ux && $oux > $lx} {
      if {$oly >= $uy} { set north [expr {min($north, $oly)}] }
      if {$ouy <= $ly} { set south [expr {max($south, $ouy)}] }
    }
    if {$oly < $uy && $ouy > $ly} {
      if {$olx >= $ux} { set east [expr {min($east, $olx)}] }
      if {$oux <= $lx} { set west [expr {max($west, $oux)}] }
    }
  }
  set channels {}
  if {$north - $uy > 0 && $north - $uy < $channel_min} { lappend channels [list $lx $uy $ux $north] }
  if {$east - $ux > 0 && $east - $ux < $channel_min}   { lappend channels [list $ux $ly $east $uy] }
  if {$south == $core_ly && $ly - $south > 0 && $ly - $south < $channel_min} { lappend channels [list $lx $south $ux $ly] }
  if {$west == $core_lx && $lx - $west > 0 && $lx - $west < $channel_min}    { lappend channels [list $west $ly $lx $uy] }
  foreach channel $channels {
    soft_blockage {*}$channel
    incr soft_blockages
  }
}

# ============================================================================
# Pins
# ============================================================================
# Subchannel 0 enters on the south half of the west edge and subchannel 1 on
# the north half, beside their shadows. The clock pins sit at the middle of
# their edges, and the APB and scan pins at the centre of the north edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set middle_y [expr {$die_height / 2.0}]
set north_lx [expr {0.3 * $die_width}]
set north_ux [expr {0.7 * $die_width}]

set_io_pin_constraint -pin_names [port_names {cmd0_*}] -region left:[expr {$core_ly}]-[expr {$middle_y - 3.0}]
set_io_pin_constraint -pin_names [port_names {cmd1_*}] -region left:[expr {$middle_y + 3.0}]-[expr {$core_uy}]
set_io_pin_constraint -pin_names [port_names {mc_clk mc_rst_n}] -region left:[expr {$middle_y - 2.0}]-[expr {$middle_y + 2.0}]
set_io_pin_constraint -pin_names [port_names {trc_clk trc_rst_n}] -region right:[expr {$middle_y - 2.0}]-[expr {$middle_y + 2.0}]
set_io_pin_constraint -pin_names [port_names {trig_out* m_axis_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {apb_* scan_*}] -region top:$north_lx-$north_ux

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5.0

# ============================================================================
# M7 bands
# ============================================================================
# The parent keeps a third of M7 over the block for controller-to-PHY buses.
# Four bands of a twelfth of the width each stand centred in four equal
# pitches, and the supply straps run between them.
set band_count    4
set band_pitch    [expr {$die_width / $band_count}]
set band_width    [expr {$band_pitch / 3.0}]
set m7            [$tech findLayer M7]
for {set band 0} {$band < $band_count} {incr band} {
  set lx [expr {$band * $band_pitch + $band_width}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($lx * $dbu)}] 0 [expr {round(($lx + $band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
}

# ============================================================================
# Taps
# ============================================================================
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ============================================================================
# Database and report
# ============================================================================
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "standard cells (scan)" $cell_area]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10d" "soft blockages" $soft_blockages]
puts $report [format "%-28s %10d of %.3f um" "M7 bands" $band_count $band_width]
foreach inst [concat $history $trace] {
  set placed [$block findInst $inst]
  set box [$placed getBBox]
  puts $report [format "%-28s %s at %.3f %.3f" [[$placed getMaster] getName] [$placed getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $build/2_floorplan.odb
