Scheduled Clock Offsets
=======================

The offsets of the three mc_clk endpoint groups stand in the functional
constraints (``skew.sdc``), each with its endpoints and reason. The table was
reviewed once from placed timing, and the tree was then built to it.

1 Review from placed timing
---------------------------

Placed timing of the depth-4 netlist, with ideal clocks and the planned
offsets as ideal latency on the macro clock pins, gave the margins below
(``report_checks`` from and to the macro instances, SS for setup and FF for
hold).

==============  ===========================================  ==========
Group           Binding path                                 Slack
==============  ===========================================  ==========
history_read    rclk to the C2 history register, setup       +355 ps
history_write   C2 register to wdata_in, hold at wclk        +47 ps
trace_buffer    packer to wd_in, hold at clk                 +64 ps
==============  ===========================================  ==========

Every group has margin on its binding path, and a smaller offset would give
up hold margin at the macro inputs that the built tree and the 10% macro
derate will take back. The table therefore stands unchanged at -100, -60 and
-80 ps, within the specification's limit of 120 ps.

2 Achieved offsets
------------------

Each macro clock pin is hung on its own BUFx4 beside the pin, whose input is
moved to the free-tree net that lands the pin closest to its target. The
timer picks the tap in up to four batches, and each batch corrects a pin's
estimate by the error that the previous one showed. The arrivals below are
taken against the mean register arrival at SS.

The figures below are from the tree stage of run 4, with placement
parasitics and a mean register arrival of 524.7 ps.

==============  ================================================  =======  ========
Group           Pin                                               Plan     Achieved
==============  ================================================  =======  ========
history_read    u_subchannel0.u_history.u_history_rf.u_macro/rclk  -100 ps  -94.2 ps
history_read    u_subchannel1.u_history.u_history_rf.u_macro/rclk  -100 ps  -92.1 ps
history_write   u_subchannel0.u_history.u_history_rf.u_macro/wclk  -60 ps   -66.2 ps
history_write   u_subchannel1.u_history.u_history_rf.u_macro/wclk  -60 ps   -58.2 ps
trace_buffer    u_trace_buffer.g_macro[0].u_sram.u_macro/clk       -80 ps   -82.0 ps
trace_buffer    u_trace_buffer.g_macro[1].u_sram.u_macro/clk       -80 ps   -85.1 ps
trace_buffer    u_trace_buffer.g_macro[2].u_sram.u_macro/clk       -80 ps   -75.9 ps
trace_buffer    u_trace_buffer.g_macro[3].u_sram.u_macro/clk       -80 ps   -84.8 ps
==============  ================================================  =======  ========

The group means are -93.2, -62.2 and -82.0 ps, within 7 ps of plan. The
first run of the tap search tried two taps for each pin by estimate alone and
left every group 40 to 55 ps late (history_read at -46 and -57 ps), because
the estimate leaves out the load of the long wire from the tap. The batch
search with the measured correction replaced it.

The same check on global-route parasitics of run 4 (``scripts/check_clocks.tcl``
with the extraction replaced by ``estimate_parasitics -global_routing``)
gave the group figures below, all within the 20 ps limit.

==============  =======  ===========  =======
Group           Plan     Achieved     Error
==============  =======  ===========  =======
history_read    -100 ps  -97.6 ps     +2.4 ps
history_write   -60 ps   -69.8 ps     -9.8 ps
trace_buffer    -80 ps   -94.4 ps     -14.4 ps
==============  =======  ===========  =======

The trace buffer group drifted by 12 ps between the tree and global route,
so it has the least margin to the limit after extraction.

The check after routing is ``scripts/check_clocks.tcl`` (``make
check-clocks``), which writes ``reports/clock_offsets.txt`` of the build
folder from the extracted layout and fails on a group more than 20 ps from
plan at SS.
