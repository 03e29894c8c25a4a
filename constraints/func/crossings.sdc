# ----------------------------------------------------------------------------
# crossings.sdc : bounds between asynchronous clocks
# ----------------------------------------------------------------------------
# Every crossing passes a two-flop synchronizer or data that a synchronized
# handshake holds still. Each is bounded to the shorter period of its two
# clocks, so that the bits of a Gray pointer, and data against their control,
# settle within one cycle of each other.

# ============================================================================
# Packet FIFO, mc_clk and trc_clk
# ============================================================================
# Write pointer, slots and flush request reach the read side within 1250 ps
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks trc_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks trc_clk]
# Read pointer and flush acknowledge reach the write side within 1250 ps
set_max_delay 1250 -ignore_clock_latency -from [get_clocks trc_clk] -to [get_clocks mc_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks trc_clk] -to [get_clocks mc_clk]

# ============================================================================
# Register handshake, apb_clk and mc_clk
# ============================================================================
# Request, address and write data reach the register file within 1250 ps
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks mc_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks mc_clk]
# Acknowledge, read data and error reach the bridge within 1250 ps
set_max_delay 1250 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks apb_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks apb_clk]
