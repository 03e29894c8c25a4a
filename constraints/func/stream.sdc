# ----------------------------------------------------------------------------
# stream.sdc : AXI4-Stream master on trc_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival trc_clk]

set stream_inputs  [get_ports m_axis_t* -filter "direction == input"]
set stream_outputs [get_ports m_axis_t* -filter "direction == output"]

set_input_delay  {*}$outside -max 900 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 900 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs
