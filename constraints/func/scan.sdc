# ----------------------------------------------------------------------------
# scan.sdc : scan ports held still in functional mode
# ----------------------------------------------------------------------------
# scan_en is held low in functional mode, so no flop captures SI and the
# scan ports carry static levels of the parent. The timer still checks the
# SI pins and the last flop of each chain drives its scan_out, so each port
# gets a nominal budget of 100 ps against the clock of its own chain.
# The stitch gives chain 0 to apb_clk, chains 1 to 14 to mc_clk and chain 15
# to trc_clk.
set chain_clocks {
  apb_clk {0}
  mc_clk  {1 2 3 4 5 6 7 8 9 10 11 12 13 14}
  trc_clk {15}
}

foreach {clock chains} $chain_clocks {
  set outside [at_mean_arrival $clock]
  set scan_inputs  {}
  set scan_outputs {}
  foreach chain $chains {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay  {*}$outside -max 100 $scan_inputs
  set_input_delay  {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 100 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
