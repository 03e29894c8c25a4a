# ----------------------------------------------------------------------------
# apb.sdc : APB3 slave on apb_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival apb_clk]

set apb_inputs  [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]

set_input_delay  {*}$outside -max 5000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs
