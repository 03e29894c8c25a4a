# Expected failure: skew mc_clk ss
# A heavy load on one leaf of the register tree delays its registers.
set_load 200 [lindex [get_nets clknet_leaf_*] 0]
