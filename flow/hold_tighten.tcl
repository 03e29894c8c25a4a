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
#    the mean arrival over all registers, which the mc_clk tree sets. The
#    apb_clk tree is much shorter, so the APB outputs and scan_out[0] (the
#    apb_clk chain) launched 66 to 99 ps before their hold budget in run 6
#    (shift, every corner), while the same paths had 45 ps to spare in func
#    at the fast corner. The flow repairs func only, so the func hold budget
#    of these outputs is set 200 ps stricter here.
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

set hold_tighten_shift_ps 200
set hold_tighten_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[0]} -filter "direction == output"]
if {[llength $hold_tighten_outputs] != 35} {
  error "hold_tighten: [llength $hold_tighten_outputs] apb_clk outputs found, 35 expected"
}
set_output_delay {*}[at_mean_arrival apb_clk] -min [expr {-$hold_tighten_shift_ps}] $hold_tighten_outputs
puts "hold_tighten: hold budget of [llength $hold_tighten_outputs] apb_clk outputs tightened by $hold_tighten_shift_ps ps"
