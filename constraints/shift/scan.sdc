# ----------------------------------------------------------------------------
# scan.sdc : scan ports on scan_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival scan_clk]

set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 3000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 3000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
