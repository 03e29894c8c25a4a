# ----------------------------------------------------------------------------
# macro_clocks.tcl : clock taps for gates, macros and the register tree
# ----------------------------------------------------------------------------
# detach_macro_clocks runs before the tree is built, and hang_macro_clocks
# puts each macro clock pin on a tap that gives its scheduled offset.

proc macro_clock_pins {} {
  set pins {}
  foreach {group master pin offset reason} $::scheduled_offsets {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend pins [list $group $offset [$inst findITerm $pin]]
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set root ""
  foreach entry [macro_clock_pins] {
    set iterm [lindex $entry 2]
    set net [$iterm getNet]
    if {$root eq ""} {
      set root [$net getName]
    } elseif {$root ne [$net getName]} {
      error "macro_clocks: [[$iterm getInst] getName] is clocked from [$net getName]"
    }
    $iterm disconnect
  }
  puts "macro_clocks: [llength [macro_clock_pins]] macro clock pins detached from $root"
}

# ============================================================================
# Arrivals
# ============================================================================
# Arrival midway between early and late at one corner, in ps. Arrivals are
# found on demand, so update_arrivals must follow every edit.
proc clock_arrival_ps {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found mc_clk $corner]} {
    return ""
  }
  return [expr {[dict get $found mc_clk $corner] * 1e12}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_mean_ps {corner} {
  lassign [::clock_arrival::measure mc_clk] name pins means
  return [expr {[dict get $means $corner] * 1e12}]
}

# The clock gate that a clock net hangs from, or empty on the free tree.
proc gate_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {[string match BUF* $master]} {
      return [gate_above [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Nets of the free mc_clk tree with their driver's arrival and location.
# Only tree buffers below the root mux qualify. A trunk net ahead of the mux
# would give the macro mc_clk in shift, and a tap on the mux output would
# load the AO22.
proc free_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match mc_clk_trunk* $name] || [string match clock_tap* $name] || [string match macro_clock* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [gate_above $net] ne ""} {
      continue
    }
    set arrival [clock_arrival_ps [iterm_pin $output] ss]
    if {$arrival ne ""} {
      lappend taps [list $net $arrival [$inst getLocation]]
    }
  }
  return $taps
}

# ============================================================================
# Taps
# ============================================================================
# A sink pin gets two buffers of its own. The first stands beside the pin and
# drives its 25 fF, and the second stands beside the driver of the tree net
# that it taps, so that the tree sees only an input pin and the wire between
# them carries only the first buffer's input. The second buffer is moved to
# the tap that lands the pin closest to its target. The estimate is the tap's
# arrival, 68 ps for the two buffers and the wire from the tap's driver to
# the pin, and a nearer tap wins a close call so that the wires stay short.
# The 68 ps were read from the timer at the tree stage, where the estimate
# then missed by 24 to 33 ps at any distance from 23 to 130 um.
proc tap_buffer {iterm name} {
  set block [ord::get_db_block]
  set tap [$block findInst ${name}_tap]
  if {$tap ne "NULL"} {
    return $tap
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_buffer_cell] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf

  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_buffer_cell] ${name}_tap]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set wire [odb::dbNet_create $block "${name}_tap_net"]
  $wire setSigType CLOCK
  [$tap findITerm Y] connect $wire
  [$buffer findITerm A] connect $wire
  return $tap
}

proc ranked_taps {taps sink target bias} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$sink getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 68.0 + 0.07 * $distance + 0.0017 * $distance * $distance}]
    lappend ranked [list [expr {abs($estimate + $bias - $target) + 0.05 * $distance}] $net $estimate $distance]
  }
  return [lsort -real -index 0 $ranked]
}

proc move_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
      $buffer setPlacementStatus PLACED
    }
  }
}

# ============================================================================
# Macro taps
# ============================================================================
# Taps are tried with the timer, because the group means are held to 20 ps
# of plan. All pins move in one batch, and each try corrects a pin's
# estimate by the error that the timer showed on the one before.
proc hang_macro_clocks {tries} {
  update_arrivals
  set mean [register_mean_ps ss]
  set taps [free_taps]
  set pins [macro_clock_pins]
  set index 0
  foreach entry $pins {
    lassign $entry group offset iterm
    set buffer [tap_buffer $iterm "macro_clock_buffer_$index"]
    dict set state $index [dict create buffer $buffer target [expr {$mean + $offset}] bias 0.0 \
      tried {} best_error "" best_net "" best_arrival 0.0 estimate 0.0 distance 0.0 done 0]
    incr index
  }

  for {set try 0} {$try < $tries} {incr try} {
    set moved 0
    dict for {index pin} $state {
      if {[dict get $pin done]} {
        continue
      }
      set sink [lindex $pins $index 2]
      foreach candidate [ranked_taps $taps $sink [dict get $pin target] [dict get $pin bias]] {
        lassign $candidate score net estimate distance
        if {[lsearch -exact [dict get $pin tried] $net] < 0} {
          break
        }
      }
      move_tap [dict get $pin buffer] $net
      dict set state $index estimate $estimate
      dict set state $index distance $distance
      dict set state $index tried [concat [dict get $pin tried] [list $net]]
      incr moved
    }
    if {!$moved} {
      break
    }
    update_arrivals
    dict for {index pin} $state {
      if {[dict get $pin done]} {
        continue
      }
      set iterm [lindex $pins $index 2]
      set net [[[dict get $pin buffer] findITerm A] getNet]
      set arrival [clock_arrival_ps [iterm_pin $iterm] ss]
      set error [expr {abs($arrival - [dict get $pin target])}]
      dict set state $index bias [expr {$arrival - [dict get $pin estimate]}]
      puts [format "macro_clocks: try %d pin %d on %s at %.0f um, estimate %.1f arrival %.1f target %.1f" \
        $try $index [$net getName] [dict get $pin distance] [dict get $pin estimate] $arrival [dict get $pin target]]
      if {[dict get $pin best_error] eq "" || $error < [dict get $pin best_error]} {
        dict set state $index best_error $error
        dict set state $index best_net $net
        dict set state $index best_arrival $arrival
      }
      if {$error <= 5.0} {
        dict set state $index done 1
      }
    }
  }

  set results {}
  dict for {index pin} $state {
    lassign [lindex $pins $index] group offset iterm
    move_tap [dict get $pin buffer] [dict get $pin best_net]
    lappend results [format "%-14s %-52s %8.1f %8.1f" $group \
      [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      $offset [expr {[dict get $pin best_arrival] - $mean}]]
  }
  estimate_parasitics -placement
  puts [format "macro_clocks: mean register arrival %.1f ps at ss" $mean]
  puts [format "%-14s %-52s %8s %8s" group pin planned achieved]
  foreach line $results {
    puts $line
  }
}

# ============================================================================
# Stage figures
# ============================================================================
# Register arrivals as the own clock check measures them, with the root mux
# output and each offset group's error against its plan, in ps at SS.
proc report_clock_figures {file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set report [open $file w]
  puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks mean earliest latest skew]
  foreach clock {mc_clk trc_clk apb_clk} {
    if {![dict exists $latencies $clock]} {
      puts $report [format "%-10s no register arrival" $clock]
      continue
    }
    foreach corner {ss ff} {
      set values {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend values [expr {[dict get $corners $corner] * 1e12}]
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $clock $corner $mean
      set earliest [tcl::mathfunc::min {*}$values]
      set latest [tcl::mathfunc::max {*}$values]
      puts $report [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
        $mean $earliest $latest [expr {$latest - $earliest}]]
    }
  }

  set mux [sta::find_pin u_mc_clock_mux.u_clock_select/Y]
  puts $report ""
  puts $report [format "root mux output %.1f ps at ss" [clock_arrival_ps $mux ss]]

  puts $report ""
  puts $report [format "%-14s %-6s %9s %9s %9s" group corner planned mean error]
  foreach {group master pin_name offset reason} $::scheduled_offsets {
    foreach corner {ss ff} {
      set values {}
      foreach entry [macro_clock_pins] {
        lassign $entry entry_group entry_offset iterm
        if {$entry_group ne $group} {
          continue
        }
        set arrival [clock_arrival_ps [iterm_pin $iterm] $corner]
        if {$arrival ne "" && [dict exists $means mc_clk $corner]} {
          lappend values [expr {$arrival - [dict get $means mc_clk $corner]}]
        }
      }
      if {![llength $values]} {
        puts $report [format "%-14s %-6s %9.1f %9s %9s" $group $corner $offset n/a n/a]
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-14s %-6s %9.1f %9.1f %9.1f" $group $corner $offset $mean [expr {$mean - $offset}]]
    }
  }
  close $report
  puts "clock figures: [file tail $file]"
}
