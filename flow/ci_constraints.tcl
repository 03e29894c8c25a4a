# ----------------------------------------------------------------------------
# ci_constraints.tcl : one mode's constraints on the placed design
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(CHECK_DB)
apply_dont_use

set block [ord::get_db_block]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# Every object query in the constraints must find something. The queries are
# wrapped for this session only, because the timer merely warns and goes on.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}

set sdc  $::env(CHECK_SDC)
set mode [file tail [file dirname $sdc]]
if {[catch {read_sdc $sdc} message]} {
  verdict sdc_read/$mode 0 "$sdc: $message"
} else {
  verdict sdc_read/$mode 1 $sdc

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
  # would leave every gated register of the shift mode without a clock. The
  # ports named in CHECK_FREE_PORTS lose their case analysis here and keep
  # their input delays.
  if {[info exists ::env(CHECK_FREE_PORTS)]} {
    foreach port $::env(CHECK_FREE_PORTS) {
      unset_case_analysis [get_ports $port]
    }
  }
  verdict sdc_matches/$mode [expr {[llength $empty_queries] == 0}] \
    "[llength $empty_queries] queries match nothing[expr {[llength $empty_queries] ? ": [lrange $empty_queries 0 4]" : ""}]"

  # check_setup also lists the first stage of each reset synchronizer, whose
  # only path is the reset's set_max_delay. An endpoint counts as
  # unconstrained here only when no path to it has a finite slack.
  check_setup -verbose -unconstrained_endpoints > $::env(BUILD_DIR)/reports/ci_check_setup_$mode.txt
  set unconstrained {}
  set report [open $::env(BUILD_DIR)/reports/ci_check_setup_$mode.txt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    set bounded 0
    foreach path [find_timing_paths -to $object -path_delay max] {
      if {[get_property $path slack] < 1e20} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
    }
  }
  close $report
  verdict endpoints/$mode [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ": [lrange $unconstrained 0 4]" : ""}]"
}

if {$failures} {
  puts "CI-PLACE FAIL: $failures checks failed"
  exit 1
}
puts "CI-PLACE PASS"
