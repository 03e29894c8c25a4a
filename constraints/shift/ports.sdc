# ----------------------------------------------------------------------------
# ports.sdc : functional ports during scan shift
# ----------------------------------------------------------------------------
# The parent holds the functional ports still while the chains shift. They
# are timed against scan_clk with the scan budget, so that no port is left
# untimed in this mode.
set outside [at_mean_arrival scan_clk]

set functional_inputs [get_ports {
  mc_clk mc_rst_n cmd0_* cmd1_*
  trc_clk trc_rst_n m_axis_tready
  apb_clk apb_rst_n apb_p*
} -filter "direction == input"]
set functional_outputs [get_ports {trig_out* m_axis_t* apb_p*} -filter "direction == output"]

set_input_delay  {*}$outside -max 3000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs
