# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# The targets below come from the plan's floorplan, routing layer and scan
# sections, and are typed in here rather than read from the flow, so that a
# wrong flow setting shows as a failure.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set target_aspect      1.6
set frozen_die         {210.816 131.760}
set target_utilization 50.0
set utilization_window {45.0 56.0}
set halo               2.0
set plan_width         186.0
set history_plan_x     48.0
set trace_plan_x       120.4
set band_share         [expr {1.0 / 3.0}]
set top_layer          M7

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ============================================================================
# Outline and utilization
# ============================================================================
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - $target_aspect) <= 0.01}] \
  [format "die %.3f x %.3f um, aspect %.3f (target %.1f)" $die_width $die_height $aspect $target_aspect]

# The outline was fixed at RTL freeze, so a die that follows a later change
# of the cell area fails.
lassign $frozen_die frozen_width frozen_height
verdict frozen_outline [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
  [format "die %.3f x %.3f um (frozen %.3f x %.3f)" $die_width $die_height $frozen_width $frozen_height]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_window low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f %% of the core (target %.0f, window %.0f to %.0f)" $utilization $target_utilization $low $high]

# ============================================================================
# Macros
# ============================================================================
set history {}
set trace   {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend history $inst }
    fakeram_256x64    { lappend trace $inst }
  }
}
verdict macro_count [expr {[llength $history] == 2 && [llength $trace] == 4}] \
  "[llength $history] history and [llength $trace] trace buffer macros (2 and 4)"

set scale     [expr {$die_width / $plan_width}]
set history_x [expr {$history_plan_x * $scale + $halo}]
set west_x    [expr {$trace_plan_x * $scale + $halo}]
set tolerance 0.06

proc flush_side {inst} {
  set box [$inst getBBox]
  if {abs([um [$box yMin]] - $::core_ly) <= $::tolerance} {
    return south
  }
  if {abs([um [$box yMax]] - $::core_uy) <= $::tolerance} {
    return north
  }
  return none
}

set placement_ok 1
set orientation_ok 1
set sides {}
foreach inst $history {
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $history_x) > $tolerance} {
    set placement_ok 0
    puts "      [$inst getName] at x [um [$box xMin]], planned [format %.3f $history_x]"
  }
  if {[$inst getOrient] ne "MY"} {
    set orientation_ok 0
    puts "      [$inst getName] is [$inst getOrient], planned MY (pins east)"
  }
  lappend sides [flush_side $inst]
}
if {[lsort $sides] ne {north south}} {
  set placement_ok 0
  puts "      history macros flush with $sides, planned one south and one north"
}

set west {}
set east {}
foreach inst $trace {
  set x [um [[$inst getBBox] xMin]]
  if {abs($x - $west_x) <= $tolerance} {
    lappend west $inst
  } else {
    lappend east $inst
  }
}
if {[llength $west] != 2 || [llength $east] != 2} {
  set placement_ok 0
  puts "      trace buffer columns hold [llength $west] and [llength $east] macros, planned 2 and 2"
}
foreach column {west east} orient {R0 MY} {
  set sides {}
  foreach inst [set $column] {
    if {[$inst getOrient] ne $orient} {
      set orientation_ok 0
      puts "      [$inst getName] in the $column column is [$inst getOrient], planned $orient"
    }
    if {$column eq "east" && [llength $west]} {
      set west_edge [um [[[lindex $west 0] getBBox] xMax]]
      if {abs([um [[$inst getBBox] xMin]] - $west_edge) > $tolerance} {
        set placement_ok 0
        puts "      [$inst getName] does not stand back to back with the west column"
      }
    }
    lappend sides [flush_side $inst]
  }
  if {[lsort $sides] ne {north south}} {
    set placement_ok 0
    puts "      $column trace buffer column flush with $sides, planned one south and one north"
  }
}
verdict macro_place $placement_ok [format "history at x %.3f, trace buffer columns at x %.3f, flush south and north" $history_x $west_x]
verdict orientation $orientation_ok "history MY, trace buffer west R0 and east MY"

# Macros lie inside the core, apart from each other, and are fixed.
set legal_ok 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_lx || [um [$box yMin]] < $core_ly || [um [$box xMax]] > $core_ux || [um [$box yMax]] > $core_uy} {
    set legal_ok 0
    puts "      [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal_ok 0
    puts "      [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set legal_ok 0
      puts "      [$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_legal $legal_ok "inside the core, fixed and apart"

# ============================================================================
# Halos
# ============================================================================
# No row and no cell may reach into the 2 um around a macro. A cell counts by
# its centre, so that the check also serves a database that is only globally
# placed.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  lappend keepouts [list [$inst getName] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      if {[incr row_hits] <= 5} {
        puts "      row [$row getName] reaches into the halo of $name"
      }
    }
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      if {[incr intruders] <= 5} {
        puts "      [$inst getName] lies in the halo of $name"
      }
    }
  }
}
verdict halos [expr {$row_hits == 0 && $intruders == 0}] "$row_hits rows and $intruders cells within $halo um of a macro"

# ============================================================================
# Pins
# ============================================================================
set pin_sides {
  {^(cmd[01]_|mc_clk$|mc_rst_n$)}              west
  {^(trig_out|m_axis_|trc_clk$|trc_rst_n$)}     east
  {^(apb_|scan_)}                               north
}
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set side none
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      set half ""
      if {[regexp {^cmd0_} $name] && [$box yMax] > [$die yMax] / 2} { set half "north half" }
      if {[regexp {^cmd1_} $name] && [$box yMin] < [$die yMax] / 2} { set half "south half" }
      if {$side ne $expected || $half ne ""} {
        if {[incr wrong] <= 5} {
          puts "      $name on the $side edge $half, planned $expected"
        }
      }
    }
  }
}
verdict pin_sides [expr {$wrong == 0 && $pins > 0}] "$wrong of $pins pins off their planned edge"

# ============================================================================
# Routing layers
# ============================================================================
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layers_ok 1
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {[$block getMaxRoutingLayer] > $top_level} {
  set layers_ok 0
  puts "      the flow routes up to [$max_layer getName]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        set layers_ok 0
        puts "      pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set layers_ok 0
        puts "      [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
verdict layers $layers_ok "signals up to [$max_layer getName], pins and supplies at or below $top_layer"

# ============================================================================
# M7 bands
# ============================================================================
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $top_layer} {
    lappend bands [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
set bands_ok [expr {[llength $bands] >= 2}]
set covered 0.0
if {$bands_ok} {
  set pitch [expr {$die_width / [llength $bands]}]
  set width [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]
  set index 0
  foreach band $bands {
    lassign $band lx ux ly uy
    set covered [expr {$covered + $ux - $lx}]
    set centre [expr {($index + 0.5) * $pitch}]
    if {abs(($lx + $ux) / 2.0 - $centre) > 0.01 || abs(($ux - $lx) - $width) > 0.01} {
      set bands_ok 0
      puts [format "      band %d at %.3f to %.3f is not evenly spaced" $index $lx $ux]
    }
    if {$ly > 0.0 || $uy < $die_height} {
      set bands_ok 0
      puts [format "      band %d covers only y %.3f to %.3f" $index $ly $uy]
    }
    incr index
  }
  set share [expr {$covered / $die_width}]
  if {abs($share - $band_share) > 0.005} {
    set bands_ok 0
  }
}
verdict m7_bands $bands_ok [format "%d bands covering %.1f %% of the width (target 33.3)" [llength $bands] [expr {100.0 * $covered / $die_width}]]

# ============================================================================
# Scan
# ============================================================================
# Every flop is an SDFH whose SE is reached from scan_en through buffers only.
proc source_net {net} {
  while {$net ne "NULL"} {
    if {[$net getName] eq "scan_en"} {
      return scan_en
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return unconnected
}

set scan_flops 0
set plain_flops 0
set bad_enable 0
set open_inputs 0
set enable_sources [dict create]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {![dict exists $enable_sources $enable]} {
      dict set enable_sources $enable [source_net $enable]
    }
    if {[dict get $enable_sources $enable] ne "scan_en"} {
      if {[incr bad_enable] <= 5} {
        puts "      [$inst getName] SE comes from [dict get $enable_sources $enable]"
      }
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    if {[incr plain_flops] <= 5} {
      puts "      [$inst getName] is a $name"
    }
  }
}
verdict scan [expr {$scan_flops > 0 && $plain_flops == 0 && $bad_enable == 0 && $open_inputs == 0}] \
  "$scan_flops scan flops, $plain_flops other flops, $bad_enable SE pins off scan_en, $open_inputs SI pins open"

# ============================================================================
# Verdict
# ============================================================================
if {$failures} {
  puts "CHECK-FLOORPLAN FAIL: $failures checks failed"
  exit 1
}
puts "CHECK-FLOORPLAN PASS"
