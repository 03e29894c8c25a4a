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

# ============================================================================
# Shift-mode port budgets
# ============================================================================
# In shift mode only scan_clk runs, so the functional ports are timed against
# it with the scan ports' budget.
[[timing.port]]
name      = ["mc_clk", "mc_rst_n", "cmd0_*", "cmd1_*", "trc_clk", "trc_rst_n", "m_axis_tready",
             "apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["trig_out*", "m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "apb_prdata*", "apb_pready",
             "apb_pslverr"]
modes     = ["shift"]
output_ns = [0.0, 3.0]
