# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by domain and location
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 16
set band_height 8.64
set port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Clock domain of each flop
# ============================================================================
# A clock net is followed back through clock gates, buffers and inverters to
# the root mux of its domain.
proc clock_domain {net} {
  global domain_of_net
  set name [$net getName]
  if {[info exists domain_of_net($name)]} {
    return $domain_of_net($name)
  }
  set domain ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(mc|trc|apb)_clock_mux\.} [$inst getName] -> root]} {
      set domain ${root}_clk
    } elseif {[string match ICG* $master]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set domain [clock_domain [[$inst findITerm A] getNet]]
    }
  }
  set domain_of_net($name) $domain
  return $domain
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  set domain [clock_domain [[$flop findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan_stitch: no clock domain for [$flop getName]"
  }
  set domain_of([$flop getName]) $domain
}

# ============================================================================
# Synchronizer pairs
# ============================================================================
# The first stage of every synchronizer is stitched with its second stage
# right behind it, so that no chain ends on a first stage and the pair shifts
# as it runs.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend loads {*}[flop_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

set second_stage {}
set paired {}
foreach flop $flops {
  if {![string match {*sync.stages*} [$flop getName]]} {
    continue
  }
  set loads [flop_loads [[$flop findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    error "scan_stitch: [$flop getName] drives [llength $loads] flops, expected one second stage"
  }
  set next [lindex $loads 0]
  if {$domain_of([$next getName]) ne $domain_of([$flop getName])} {
    error "scan_stitch: [$flop getName] and its second stage are in different domains"
  }
  dict set second_stage [$flop getName] $next
  dict set paired [$next getName] 1
}

# ============================================================================
# Chains per domain
# ============================================================================
# Every domain gets at least one chain and the rest follow the flop count.
set units {}
foreach flop $flops {
  set name [$flop getName]
  if {[dict exists $paired $name]} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_stage $name]} {
    lappend members [dict get $second_stage $name]
  }
  set location [$flop getLocation]
  dict lappend units $domain_of($name) [list \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] $members]
}

set domains [lsort [dict keys $units]]
set flop_total [llength $flops]
set chains_left [expr {$chain_count - [llength $domains]}]
set share {}
foreach domain $domains {
  set count 0
  foreach unit [dict get $units $domain] {
    incr count [llength [lindex $unit 2]]
  }
  dict set flop_count $domain $count
  dict set share $domain [expr {1 + int(floor(double($count) / $flop_total * $chains_left))}]
}
set given 0
foreach domain $domains {
  incr given [dict get $share $domain]
}
while {$given < $chain_count} {
  set largest ""
  foreach domain $domains {
    set per_chain [expr {double([dict get $flop_count $domain]) / [dict get $share $domain]}]
    if {$largest eq "" || $per_chain > $best} {
      set largest $domain
      set best $per_chain
    }
  }
  dict incr share $largest
  incr given
}

# ============================================================================
# Order by location and clock branch
# ============================================================================
# A domain's flops are cut into vertical strips of equal count, one a chain.
# Within a strip the flops of one clock gate, or of the free tree, stay
# together, because neighbours on different branches of the tree would
# need hold buffers on every link. The branches follow each other by their
# centroids, and each is walked in horizontal bands of alternate direction.
proc serpentine {x y} {
  set band [expr {int(floor($y / $::band_height))}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc walk {units} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    lappend keyed [concat [serpentine $x $y] [list $members]]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

set chains {}
foreach domain $domains {
  set strip_count [dict get $share $domain]
  set by_x [lsort -real -index 0 [dict get $units $domain]]
  set total [llength $by_x]
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set first [expr {$strip * $total / $strip_count}]
    set last  [expr {($strip + 1) * $total / $strip_count - 1}]
    set branches {}
    foreach unit [lrange $by_x $first $last] {
      set flop [lindex $unit 2 0]
      dict lappend branches [[[$flop findITerm CLK] getNet] getName] $unit
    }
    set keyed {}
    dict for {branch members} $branches {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
      }
      set count [llength $members]
      lappend keyed [concat [serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $members]]
    }
    set order {}
    foreach branch [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order {*}[walk [lindex $branch 2]]
    }
    lappend chains [list $domain [lindex [lindex $by_x $first] 0] $order]
  }
}

# Scan ports follow the strips from west to east within each domain, and
# the domains their names, which the functional scan constraints rely on.
set chains [lsort -index 0 $chains]
if {[lindex $chains 0 0] ne "apb_clk" || [lindex $chains end 0] ne "trc_clk"} {
  error "scan_stitch: chain 0 must be apb_clk and chain [expr {[llength $chains] - 1}] trc_clk"
}

# ============================================================================
# Stitching
# ============================================================================
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  return [list $x $y]
}

proc place_near {inst bterm} {
  lassign [port_location $bterm] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $port_buffer]
set index 0
set report_rows {}
foreach chain $chains {
  lassign $chain domain strip_x order

  # Input port buffer
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port $index"
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_input_$index"]
  place_near $in_buffer $in_port
  [$in_buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block "scan_input_net_$index"]
  [$in_buffer findITerm Y] connect $link

  # Flop to flop through QN, so that every stage inverts
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $link
    }
  }

  # Output port buffer, off the tie that held scan_out low. The tie net
  # carries the name of the first port, which the new port net takes over.
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {[$tie_net getName] eq "scan_out\[$index\]"} {
    $tie_net rename scan_out_tie
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_output_$index"]
  place_near $out_buffer $out_port
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  lappend report_rows [list $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# ============================================================================
# Checks and report
# ============================================================================
set stitched 0
foreach row $report_rows {
  incr stitched [lindex $row 2]
}
if {$stitched != $flop_total} {
  error "scan_stitch: $stitched of $flop_total flops stitched"
}
foreach flop $flops {
  set name [$flop getName]
  if {[[[$flop findITerm SI] getNet] getName] eq [[[$flop findITerm QN] getNet] getName]} {
    error "scan_stitch: $name still has SI on its own QN"
  }
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s  %s" chain domain length "first flop / last flop"]
foreach row $report_rows {
  lassign $row chain domain length first last
  puts $report [format "%-6d %-8s %7d  %s" $chain $domain $length [string map {\\ {}} $first]]
  puts $report [format "%-6s %-8s %7s  %s" "" "" "" [string map {\\ {}} $last]]
}
close $report

set report [open $build/reports/scan_lengths.txt w]
foreach row $report_rows {
  puts $report "[lindex $row 0] [lindex $row 1] [lindex $row 2]"
}
close $report

puts "scan_stitch: $stitched flops in [llength $report_rows] chains, [dict size $second_stage] synchronizer pairs"
