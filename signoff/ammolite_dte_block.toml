# ----------------------------------------------------------------------------
# ammolite_dte_block.toml : modes, macros and exceptions of both layouts
# ----------------------------------------------------------------------------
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

# ============================================================================
# Netlist structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a writable bit 18 to 30, and unlisted bits ignore writes"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["mc_rst_n"]
to     = ["u_mc_reset_sync.u_sync.stages"]
modes  = ["func"]
reason = "outside reset pin, synchronized in the mc_clk domain"

[[crossing]]
scheme = "reset"
from   = ["trc_rst_n"]
to     = ["u_trc_reset_sync.u_sync.stages"]
modes  = ["func"]
reason = "outside reset pin, synchronized in the trc_clk domain"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.u_sync.stages"]
modes  = ["func"]
reason = "outside reset pin, synchronized in the apb_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["bus_request", "bus_acknowledge"]
reason = "four-phase request and acknowledge levels of the register bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["mc_reset_n", "trc_reset_n"]
reason = "a domain's synchronized reset, seen by the bridge and the FIFO of another domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_async_fifo.hold", "u_async_fifo.read_clear", "u_async_fifo.read_gray", "u_async_fifo.read_binary[2]",
          "u_async_fifo.u_write_pointer_sync.d"]
reason = "FIFO Gray pointers and its reset handshake flags"

[[crossing]]
scheme = "qualified"
from   = ["u_async_fifo.g_slot[*].slot_value"]
to     = ["m_axis_tdata", "u_axis_out.upper"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["bus_write", "bus_address", "bus_write_data"]
reason = "held by the bridge while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["bus_read_data", "bus_error"]
to     = ["apb_prdata", "apb_pslverr"]
reason = "held by the register file while the synchronized acknowledge is high"

# ============================================================================
# Scan ports in functional mode
# ============================================================================
# Once the chains are stitched, the scan ports reach registers in functional
# mode too, where the SDC gives them a small budget against their chain's
# clock.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.1]
