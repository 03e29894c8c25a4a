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
proc free_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] && $name ne "u_mc_clock_mux.u_clock_select"} {
      continue
    }
    if {[string match clock_tap* $name] || [string match macro_clock* $name]} {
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
# A sink pin gets a buffer of its own beside it, whose input is moved to the
# free tree net that lands the pin closest to its target. The estimate is the
# tap's arrival, a buffer delay and 0.1 ps per um from the tap's driver, and
# a nearer tap wins a close call so that the load spreads over the tree.
proc tap_buffer {iterm name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    return $buffer
  }
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_buffer_cell] $name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${name}_net"]
  $leaf setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  return $buffer
}

proc ranked_taps {taps buffer target bias} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$buffer getLocation] x y
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival location
    set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
    set estimate [expr {$arrival + 22.0 + 0.1 * $distance}]
    lappend ranked [list [expr {abs($estimate + $bias - $target) + 0.05 * $distance}] $net $estimate]
  }
  return [lsort -real -index 0 $ranked]
}

proc move_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# ============================================================================
# Macro taps
# ============================================================================
# Taps are tried with the timer, because the group means are held to 20 ps
# of plan and the estimate alone misses by about 45 ps. All pins move in one
# batch, and each try corrects a pin's estimate by the error that the timer
# showed on the one before.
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
      tried {} best_error "" best_net "" best_arrival 0.0 estimate 0.0 done 0]
    incr index
  }

  for {set try 0} {$try < $tries} {incr try} {
    set moved 0
    dict for {index pin} $state {
      if {[dict get $pin done]} {
        continue
      }
      foreach candidate [ranked_taps $taps [dict get $pin buffer] [dict get $pin target] [dict get $pin bias]] {
        lassign $candidate score net estimate
        if {[lsearch -exact [dict get $pin tried] $net] < 0} {
          break
        }
      }
      move_tap [dict get $pin buffer] $net
      dict set state $index estimate $estimate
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
