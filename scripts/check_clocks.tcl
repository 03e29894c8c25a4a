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
# and with the macros left out, as for the port budgets. The insertion delay
# is judged on the late arrival instead, which carries the OCV derate.
proc late_arrival {pins clock corner} {
  set latest {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock && [lindex $key 1] eq $corner} {
        lappend latest $time
      }
    }
  }
  if {$latest eq {}} {
    return -code error "no late arrival of $clock at $corner"
  }
  return [expr {[tcl::mathfunc::max {*}$latest] * 1e12}]
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set register_mean {}
set register_count {}
file mkdir [file dirname $::env(CHECK_REPORT)]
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
    dict set register_count $clock [llength $values]
    puts $report [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] $mean $earliest $latest $skew]
    verdict "skew $clock $corner" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
    if {$clock eq "mc_clk" && $corner eq "ss"} {
      set late [late_arrival [dict keys [dict get $latencies $clock]] $clock $corner]
      verdict "insertion mc_clk" [expr {$late <= $insertion_limit}] \
        [format "latest late arrival %.1f ps, latest midway %.1f ps, mean %.1f ps, limit %.0f" \
          $late $latest $mean $insertion_limit]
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
puts $report [format "%-14s %-6s %6s %9s %9s %9s %9s %7s" group corner pins planned mean earliest latest error]
set groups {}
foreach {group master pin_name offset reason} $::scheduled_offsets {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "lib_pin_name == $pin_name"]
  set endpoints {}
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrivals {}
    foreach corner {ss ff} {
      if {[dict exists $found mc_clk $corner] && [dict exists $register_mean mc_clk $corner]} {
        dict set arrivals $corner [expr {[dict get $found mc_clk $corner] * 1e12 - [dict get $register_mean mc_clk $corner]}]
      }
    }
    lappend endpoints [list [string map {\\ {}} [get_full_name $pin]] $arrivals]
  }

  set figures {}
  foreach corner {ss ff} {
    set values {}
    foreach endpoint $endpoints {
      if {[dict exists [lindex $endpoint 1] $corner]} {
        lappend values [dict get [lindex $endpoint 1] $corner]
      }
    }
    if {[llength $values] != [llength $endpoints] || ![llength $values]} {
      verdict "offset $group $corner" 0 "[llength $values] of [llength $endpoints] pins clocked by mc_clk"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set error [expr {$mean - $offset}]
    dict set figures $corner [list $mean $earliest $latest $error]
    puts $report [format "%-14s %-6s %6d %9.1f %9.1f %9.1f %9.1f %7.1f" $group $corner [llength $values] $offset $mean $earliest $latest $error]
    if {$corner eq "ss"} {
      verdict "offset $group" [expr {abs($error) <= $offset_limit}] \
        [format "%.1f ps against %.0f planned, limit %.0f" $mean $offset $offset_limit]
    }
  }
  lappend groups [dict create name $group offset $offset endpoints $endpoints figures $figures]
}

puts $report ""
puts $report [format "%-14s %-56s %9s %9s" group pin ss ff]
foreach group $groups {
  foreach endpoint [dict get $group endpoints] {
    lassign $endpoint pin arrivals
    set columns {}
    foreach corner {ss ff} {
      lappend columns [expr {[dict exists $arrivals $corner] ? [format %.1f [dict get $arrivals $corner]] : "n/a"}]
    }
    puts $report [format "%-14s %-56s %9s %9s" [dict get $group name] $pin {*}$columns]
  }
}
close $report

# ============================================================================
# Run record
# ============================================================================
# With CHECK_RECORD set, the offset section of the run record is written
# anew between its two marker comments, and a record without them fails.
proc rst_table {headers rows} {
  set widths {}
  foreach header $headers {
    lappend widths [string length $header]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  set format {}
  foreach width $widths {
    lappend rule [string repeat = $width]
    lappend format "%-${width}s"
  }
  set rule [join $rule "  "]
  set format [join $format "  "]
  set lines [list $rule [string trimright [format $format {*}$headers]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return $lines
}

proc wrap {text {width 76}} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

proc signed {value} {
  return [format %+.1f $value]
}

proc grouped {count} {
  return [regsub -all {\d(?=(\d{3})+$)} $count {&,}]
}

set record_begin ".. generated by scripts/check_clocks.tcl: begin"
set record_end   ".. generated by scripts/check_clocks.tcl: end"

if {[info exists ::env(CHECK_RECORD)] && $::env(CHECK_RECORD) ne ""} {
  set record $::env(CHECK_RECORD)
  set run [expr {[info exists ::env(CHECK_RUN)] && $::env(CHECK_RUN) ne "" ? $::env(CHECK_RUN) : [file tail [file dirname $::env(CHECK_DB)]]}]
  set existing {}
  if {[file exists $record]} {
    set file [open $record]
    set existing [split [read -nonewline $file] "\n"]
    close $file
  }
  set first [lsearch -exact $existing $record_begin]
  set last [lsearch -exact $existing $record_end]
  if {$first < 0 || $last < $first} {
    verdict record 0 "$record has no section between the lines '$record_begin' and '$record_end'"
  } elseif {![dict exists $register_mean mc_clk ss] || ![dict exists $register_mean mc_clk ff]} {
    verdict record 0 "no mc_clk register arrival to report in $record"
  } else {
    set mean_ss [dict get $register_mean mc_clk ss]
    set mean_ff [dict get $register_mean mc_clk ff]
    set title "3 Achieved offsets after routing"
    set section [list "" $title [string repeat - [string length $title]] ""]
    lappend section {*}[wrap "This section is generated by ``scripts/check_clocks.tcl`` (``make\
      check-clocks``, which ``make signoff`` runs) from the extracted final layout of\
      $run, and the check writes it anew on every run. Arrivals are\
      midway between early and late, and each is taken against the mean mc_clk arrival\
      at the [grouped [dict get $register_count mc_clk]] registers, [format %.1f $mean_ss] ps at SS\
      and [format %.1f $mean_ff] ps at FF."] ""
    set ratio [expr {$mean_ff / $mean_ss}]
    lappend section {*}[wrap "Each group of the offset table in ``skew.sdc`` is compared\
      with its plan below (times in ps, over the group's macro clock pins). The limit\
      of [format %.0f $offset_limit] ps is held at SS, where the targets of the\
      specification stand. At FF every clock delay is shorter (the register mean is\
      [format %.2f $ratio] of its SS value), so the FF figures are reported without\
      a verdict."] ""

    set rows {}
    set missed {}
    foreach group $groups {
      set name [dict get $group name]
      set offset [dict get $group offset]
      foreach corner {ss ff} {
        set pins [llength [dict get $group endpoints]]
        if {![dict exists $group figures $corner]} {
          lappend rows [list $name [string toupper $corner] $pins [signed $offset] n/a n/a n/a n/a miss]
          if {$corner eq "ss"} {
            lappend missed $name
          }
          continue
        }
        lassign [dict get $group figures $corner] mean earliest latest error
        if {$corner eq "ff"} {
          set result "SS only"
          set scaled [expr {abs($mean - $ratio * $offset)}]
          if {![info exists widest] || $scaled > [lindex $widest 1]} {
            set widest [list $name $scaled]
          }
        } elseif {abs($error) <= $offset_limit} {
          set result pass
        } else {
          set result miss
          lappend missed $name
        }
        lappend rows [list $name [string toupper $corner] $pins [signed $offset] [signed $mean] \
          [signed $earliest] [signed $latest] [signed $error] $result]
      }
    }
    lappend section {*}[rst_table {Group Corner Pins Plan Mean Earliest Latest Difference Verdict} $rows] ""

    if {[llength $missed]} {
      set summary "[llength $missed] of [llength $groups] groups miss the limit at SS:\
        [join $missed {, }]."
    } else {
      set summary "Every group is within [format %.0f $offset_limit] ps of its plan at SS."
    }
    if {[info exists widest]} {
      append summary " With each plan scaled by the ratio of the register means, the\
        FF means lie within [format %.1f [lindex $widest 1]] ps of their plans\
        ([lindex $widest 0] differs most)."
    }
    lappend section {*}[wrap $summary] ""

    lappend section "The endpoints of each group are listed below with their arrivals (ps)." ""
    set rows {}
    foreach group $groups {
      foreach endpoint [dict get $group endpoints] {
        lassign $endpoint pin arrivals
        set row [list [dict get $group name] "``$pin``"]
        foreach corner {ss ff} {
          lappend row [expr {[dict exists $arrivals $corner] ? [signed [dict get $arrivals $corner]] : "n/a"}]
        }
        lappend rows $row
      }
    }
    lappend section {*}[rst_table {Group Endpoint SS FF} $rows] ""


    set lines [concat [lrange $existing 0 $first] $section [lrange $existing $last end]]
    set file [open $record w]
    puts $file [join $lines "\n"]
    close $file
    verdict record 1 "offset section of $run written to $record"
  }
}

if {$failures} {
  puts "CHECK-CLOCKS FAIL: $failures checks failed"
  exit 1
}
puts "CHECK-CLOCKS PASS"
