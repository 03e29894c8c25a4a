# ----------------------------------------------------------------------------
# ammolite_dte_eco1.toml : sign-off configuration of ECO 1
# ----------------------------------------------------------------------------
include = ["signoff/ammolite_dte_eco1.limits.toml", "signoff/ammolite_dte_block.toml"]
design  = "build/ammolite_dte_eco1/source/design.json"
patience = 3

[vars]
build = "build/ammolite_dte_eco1"
start = "build/ammolite_dte/6_2_eco.odb"

# The equivalence reference is the resynthesized patched RTL.
[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# The start is release 1.1's routed database before fill. The netlist and
# the logic change by the ECO's own cells, and the base layers by their
# placement and the fill that follows, so those three are not kept.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "netlist and logic change by the new rule 12 and ID terms, and base_layers by the new cells and the fill after them"
