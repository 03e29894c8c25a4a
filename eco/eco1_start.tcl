# ----------------------------------------------------------------------------
# eco1_start.tcl : release 1.1's routed database as the ECO's start
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO1_START)

# The frozen ECO stage can leave an instance that carries a net's name
# (eco_hold11533 in run 11), which the final stage renames and which a
# Verilog reader refuses. The start is renamed the same way, so that the
# frozen comparison reads it and matches the final layout by name.
source $::env(FLOW_DIR)/names.tcl
rename_net_named_instances eco1_start

write_db $build/eco1_0_start.odb
