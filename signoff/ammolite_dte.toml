# ----------------------------------------------------------------------------
# ammolite_dte.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = ["signoff/ammolite_dte.limits.toml", "signoff/ammolite_dte_block.toml"]
design  = "design.json"
patience = 3

[vars]
build    = "build/ammolite_dte"
database = "6_final"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$database.odb"
gds   = "$build/6_final.gds"
