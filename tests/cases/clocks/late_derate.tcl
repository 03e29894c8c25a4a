# Expected failure: insertion mc_clk
# A late derate of 1.12 on cells and nets moves the midway arrival half as
# far as the late one, so only a check of the late arrival fails.
set_timing_derate -late -cell_delay 1.12
set_timing_derate -late -net_delay  1.12
