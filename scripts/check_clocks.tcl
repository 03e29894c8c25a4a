# ----------------------------------------------------------------------------
# check_clocks.tcl : insertion, skew and scheduled offsets after routing
# ----------------------------------------------------------------------------
# Limits from the specification
set insertion_limit 350.0
set skew_limit      80.0
set offset_limit    20.0

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_clocks: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name ok detail} {
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ============================================================================
# Register arrivals
# ============================================================================
# Arrivals are midway between early and late, at every register clock pin
# and with the macros left out, as for the port budgets.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-10s %-6s %8s %8s %8s %8s %8s" clock corner sinks mean earliest latest skew]
foreach clock {mc_clk trc_clk apb_clk} {
  if {![dict exists $latencies $clock]} {
    verdict "tree $clock" 0 "no register arrival, the clock is not propagated"
    continue
  }
  foreach corner {ss ff} {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend values [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    dict set register_mean $clock $corner $mean
    puts $report [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $mean $earliest $latest $skew]
    verdict "skew $clock $corner" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
    if {$clock eq "mc_clk" && $corner eq "ss"} {
      verdict "insertion mc_clk" [expr {$latest <= $insertion_limit}] \
        [format "latest %.1f ps, mean %.1f ps, limit %.0f" $latest $mean $insertion_limit]
    }
  }
}

# ============================================================================
# Offset groups
# ============================================================================
# Each group's mean arrival is taken against the mean register arrival and
# held to its planned offset at SS, where the targets stand. The FF figures
# are reported only, since every delay there shrinks with the corner.
puts $report ""
puts $report [format "%-14s %-6s %6s %9s %9s %7s" group corner pins planned achieved error]
foreach {group master pin_name offset reason} $::scheduled_offsets {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "lib_pin_name == $pin_name"]
  foreach corner {ss ff} {
    set arrivals {}
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found mc_clk $corner]} {
        lappend arrivals [expr {[dict get $found mc_clk $corner] * 1e12}]
      }
    }
    if {[llength $arrivals] != [llength $pins] || ![llength $pins]} {
      verdict "offset $group $corner" 0 "[llength $arrivals] of [llength $pins] pins clocked by mc_clk"
      continue
    }
    set achieved [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $register_mean mc_clk $corner]}]
    set error [expr {$achieved - $offset}]
    puts $report [format "%-14s %-6s %6d %9.1f %9.1f %7.1f" $group $corner [llength $pins] $offset $achieved $error]
    if {$corner eq "ss"} {
      verdict "offset $group" [expr {abs($error) <= $offset_limit}] \
        [format "%.1f ps against %.0f planned, limit %.0f" $achieved $offset $offset_limit]
    }
  }
}
close $report

if {$failures} {
  puts "CHECK-CLOCKS FAIL: $failures checks failed"
  exit 1
}
puts "CHECK-CLOCKS PASS"
