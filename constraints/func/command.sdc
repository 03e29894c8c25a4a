# ----------------------------------------------------------------------------
# command.sdc : command inputs and trigger outputs on mc_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival mc_clk]

# ============================================================================
# Command ports, west
# ============================================================================
set command_inputs [get_ports {cmd0_* cmd1_*}]
set_input_delay {*}$outside -max 500 $command_inputs
set_input_delay {*}$outside -min 0   $command_inputs

# ============================================================================
# Trigger outputs, east
# ============================================================================
set trigger_outputs [get_ports trig_out*]
set_output_delay {*}$outside -max 625 $trigger_outputs
set_output_delay {*}$outside -min 0   $trigger_outputs
