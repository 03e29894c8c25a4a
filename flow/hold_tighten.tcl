# ----------------------------------------------------------------------------
# hold_tighten.tcl : flow-only hold budgets, sourced in the global-route repair
# ----------------------------------------------------------------------------
# Sourced after the func SDC, before hold repair. It sets two port budgets
# stricter than the committed SDC, in this session only, so that the repair
# leaves the slack that sign-off needs. Sign-off reads the committed SDC.
#
# 1. Scan inputs. Run 6 showed, at sign-off's fast corner, two scan inputs 6
#    and 13 ps short of hold after repair on the committed budget of 0 ps
#    from the mean clock arrival. Each scan input's earliest arrival is set
#    15 ps earlier, so that the first scan link of every chain gets more
#    delay. The chain-to-clock table is the one of the func scan constraints.
#
# 2. Ports of the apb_clk tree in shift. In shift, scan_clk reaches every
#    register through the three root muxes, and the port budgets count from
#    the mean arrival over the registers that a shift session clocks, those
#    behind no clock gate, since a gate with SE held at 1 passes no edge in
#    the timer. The APB outputs and scan_out[0] (the apb_clk chain) launch
#    from the short apb_clk tree, so against that reference they reach the
#    parent earlier than in func, where the reference is the apb_clk mean.
#    The flow repairs func only, so the func hold budget of these outputs is
#    tightened here by the gap at FF, found from this session's tree:
#
#      gap = mean over ungated registers of (arrival + lead of its mux)
#          - mean over apb_clk registers of (arrival + lead of the apb mux)
#
#    The lead of a root mux is scan_clk's arrival at its B1 pin less the
#    functional clock's at A1, read through a temporary clock on scan_clk.
#    On run 9's routed layout this gives 95.7 ps, and the tightened func
#    hold slack of apb_prdata[11] (29.9 ps) lies 4.9 ps under its shift
#    slack.
set hold_tighten_scan_ps 15
set hold_tighten_chains {
  apb_clk {0}
  mc_clk  {1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  trc_clk {15}
}
foreach {clock chains} $hold_tighten_chains {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set port [get_ports "scan_in\[$chain\]"]
    if {[llength $port] != 1} {
      error "hold_tighten: no port scan_in\[$chain\]"
    }
    set_input_delay {*}$outside -min [expr {-$hold_tighten_scan_ps}] $port
  }
}
puts "hold_tighten: hold budget of [llength [get_ports scan_in*]] scan inputs tightened by $hold_tighten_scan_ps ps"

proc hold_tighten_gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
sta::worst_slack_cmd max
set hold_tighten_lead {}
foreach clock {mc_clk trc_clk apb_clk} mux {u_mc_clock_mux u_trc_clock_mux u_apb_clock_mux} {
  set scan [::clock_arrival::at_vertex [lindex [[sta::find_pin $mux.u_clock_select/B1] vertices] 0] rise 1]
  set own [::clock_arrival::at_vertex [lindex [[sta::find_pin $mux.u_clock_select/A1] vertices] 0] rise 1]
  if {![dict exists $scan scan_probe ff] || ![dict exists $own $clock ff]} {
    error "hold_tighten: no arrival at the inputs of $mux"
  }
  dict set hold_tighten_lead $clock [expr {([dict get $scan scan_probe ff] - [dict get $own $clock ff]) * 1e12}]
}
delete_clock [get_clocks scan_probe]

set hold_tighten_reference {}
set hold_tighten_apb {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {![dict exists $hold_tighten_lead $clock]} {
    continue
  }
  dict for {pin corners} $pins {
    set arrival [expr {[dict get $corners ff] * 1e12 + [dict get $hold_tighten_lead $clock]}]
    if {![hold_tighten_gated [sta::sta_to_db_pin $pin]]} {
      lappend hold_tighten_reference $arrival
    }
    if {$clock eq "apb_clk"} {
      lappend hold_tighten_apb $arrival
    }
  }
}
if {![llength $hold_tighten_reference] || ![llength $hold_tighten_apb]} {
  error "hold_tighten: no register arrival for the shift reference"
}
set hold_tighten_shift_ps [expr {[tcl::mathop::+ {*}$hold_tighten_reference] / [llength $hold_tighten_reference]
                                 - [tcl::mathop::+ {*}$hold_tighten_apb] / [llength $hold_tighten_apb]}]
puts [format "hold_tighten: mux leads %s ps, %d ungated registers" \
  [dict map {clock lead} $hold_tighten_lead {format %.1f $lead}] [llength $hold_tighten_reference]]

set hold_tighten_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[0]} -filter "direction == output"]
if {[llength $hold_tighten_outputs] != 35} {
  error "hold_tighten: [llength $hold_tighten_outputs] apb_clk outputs found, 35 expected"
}
set_output_delay {*}[at_mean_arrival apb_clk] -min [expr {-$hold_tighten_shift_ps}] $hold_tighten_outputs
puts [format "hold_tighten: hold budget of %d apb_clk outputs tightened by %.1f ps" \
  [llength $hold_tighten_outputs] $hold_tighten_shift_ps]
