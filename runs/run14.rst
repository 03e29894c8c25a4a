Run 14: Revision 2 by the Whole Flow
====================================

Run 14 is the first layout of revision 2 (ID 0x44544502), which carries
rule 12 per bank index, the loss and flush SYNC that takes the awaited
marker's time, and the REFsb index that a filtered REFsb leaves
(Ammolite-DTE Design Plan, section 13). It was built by one ``make gds
THREADS=12`` in a clean clone of commit 6060fe3 with an empty build
folder, from 11:37 to 12:35 UTC, beside a rebuild of release 1.1 that was
stopped during both detailed routes to keep the two under the machine's
memory. The clone was then moved to commit 4146b5f, whose stage inputs are
those of 6060fe3, and ``make signoff THREADS=12 RUN_NAME="run 14"
SIGNOFF_ARGS=--record`` ran the sign-off and the own checks on the same
folder without rebuilding a stage.

1 Stages
--------

The stage times at 12 threads are listed below.

================  ==========
Stage             Run 14
================  ==========
1_synth           99 s
4_1_global_place  256 s
4_place           80 s
5_cts             258 s
6_1_grt           241 s
6_2_route         1,349 s
6_2_eco_1         39 + 631 s
6_2_eco           34 + 79 s
6_final           138 s
================  ==========

Synthesis gave 61,454 standard cells, 2,394 fewer than revision 1. The
worst setup path ran from the shadow command to the check stage after
placement (+59.3 ps), from the rank register to the check stage at the tree
(+21.4 ps), from the window's last time to its loss count at global route
(+13.3 ps), and from the rank register to the check stage after the
detailed route (+39.7 ps). The route ended with 0 markers. The extracted
route read -7.7 ps of hold, the first ECO round added 305 hold buffers, and
the second round found +4.3 ps and passed the database through.

2 Sign-off
----------

The sign-off run ended::

  SIGNOFF PASS ammolite_dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no lock copies to compare outside the project's
workspace. The run's figures are listed below.

===============================  ======================================================
Figure                           Run 14
===============================  ======================================================
setup WNS, func, SS              +39.7 ps (rank register to check_violations[26])
hold WNS, func, FF               +4.3 ps
hold WNS, shift, FF              +5.6 ps
output hold, func / shift, FF    +46.2 / +9.7 ps
worst slew                       0.285 ns (FF), 0 pins over
placed cells                     65,843
cell area                        10,356.1 um2
routed utilization               52.2%
wire length                      451,481 um
router markers, DRC markers      0, 0
static IR drop                   0.81% (5.1 mV)
power, SS, workload              48.3 mW
mutants                          28 of 30, 20 of 20
===============================  ======================================================

3 Own Checks
------------

Two own checks failed, and the rest passed as listed below.

=======================  ==============================================  ========
Check                    Result                                          Verdict
=======================  ==============================================  ========
mc_clk insertion         351.9 ps latest late arrival (322.7 ps latest   fail
                         midway, 293.4 ps mean), limit 350 ps
skew                     mc_clk 55.5 / 48.7 ps, trc_clk 21.1 / 14.5 ps,  pass
                         apb_clk 6.9 / 6.9 ps (SS / FF), limit 80 ps
offset groups            -93.9, -55.4, -77.7 ps against -100, -60,       pass
                         -80 ps (SS), limit 20 ps
SLVT share               8 of 65,843 cells, limit 28%                    pass
hold buffers             1.42% (2,019 buffers, 147.2 of 10,356.1 um2)    pass
outline                  210.816 x 131.760 um, aspect 1.600              pass
utilization              48.38% at the floorplan, window 49.2 to 50.8%   fail
scan flush               16 chains, longest 956, 1,156 shift cycles      pass
four-state control       control outputs known in 400 samples            pass
scan-flop function       every SDFH cell takes SI alone while SE is 1    pass
=======================  ==============================================  ========

Of the bad cases of the own checks, all but floorplan_step_down were
caught. That case shrinks the outline by one step, which revision 2's
cells and macros fill to 50.05%, inside the window, so it is no bad input
for this netlist (``signoff/pending``). The make stops at that miss before
the bad cases of the scan-flop function check and of the testbench, which
were run by hand on run 15 (``run15.rst``, section 4). The clock check's new
case, a late derate of 1.12, read 375.3 ps late against 334.4 ps midway, so
only the late measure fails it. The worst FF hold at the macro inputs is
+61.8, +13.8 and +12.6 ps (rclk, wclk, trace buffers).

4 Diagnosis
-----------

The insertion delay is now judged on the late arrival with the
constraints' derates. At the latest register the late path is 58 ps longer
than the early one, where the 5% derates alone would give about 32 ps.
Every stage differs between the late and the early analysis by more than
the derate, and the port driver, which carries none, takes 18.5 ps late
against 15.6 ps early. 51 registers lie over 350 ps, all in subchannel 0's
rank-timing stamps of the column and write groups (g_stamp[80] to [109]),
behind leaves 56 to 58 of the gate tree. Their level-3 branch has the
longest wire of the gate tree (31 ps before the leaf), the leaves take 46
ps and the gates 42 to 52 ps. SLVT on the top four buffer levels below the
root mux, where run 14 had two, moves every register alike by about 10 ps
at the tree stage. Run 15 takes that change from run 14's scan database.

The utilization miss is not a fault of the layout. The outline is kept
from RTL freeze, and revision 2 synthesizes 257 um2 smaller than the frozen
RTL, so the floorplan reads 48.38% against the window of 49.2 to 50.8% that
the Design Plan, section 9, derives for the frozen RTL. The item stands in
``signoff/pending``.
