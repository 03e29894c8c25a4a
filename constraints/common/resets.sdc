# ----------------------------------------------------------------------------
# resets.sdc : asynchronous reset inputs
# ----------------------------------------------------------------------------
# Each reset enters a two-flop synchronizer in its own domain. Its release is
# bounded to one period of that domain, at most the 2000 ps of a trc_clk
# cycle, and has no hold relation to any clock.

# mc_rst_n reaches its synchronizer within one mc_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports mc_rst_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports mc_rst_n]
# trc_rst_n reaches its synchronizer within one trc_clk period
set_max_delay 2000 -ignore_clock_latency -from [get_ports trc_rst_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports trc_rst_n]
# apb_rst_n reaches its synchronizer within the longest bound allowed
set_max_delay 2000 -ignore_clock_latency -from [get_ports apb_rst_n]
# Asynchronous input, no hold relation
set_false_path -hold -from [get_ports apb_rst_n]
