# ----------------------------------------------------------------------------
# ammolite_dte.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/ammolite_dte.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/ammolite_dte/1_synth.v"
odb   = "build/ammolite_dte/6_final.odb"
gds   = "build/ammolite_dte/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func/ammolite_dte.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift/ammolite_dte.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"
