Run 15: Four SLVT Levels Below the Root Mux
===========================================

Run 15 is run 14 with SLVT on the top four buffer levels below the mc_clk
root mux, where run 14 had two (``run14.rst``, section 4). It is one
``make signoff THREADS=12 RUN_NAME="run 15" SIGNOFF_ARGS=--record`` in a
clean clone of commit e79a992, in a build folder that held a copy of run
14's. Every stage up to the scan database has the same inputs in both
commits and was taken from run 14, and the make rebuilt the clock tree
stage and every stage after it, then ran the sign-off and the own checks,
from 12:51 to 14:08 UTC. Run 15's layout is release 1.2.

1 Change
--------

The clock tree stage makes the trunk, the root mux and 24 buffers of the
top four levels below it SLVT, 26 cells in all, against eight in run 14.
Every path from the mux to a register passes four of them, and the stage
checks that no register or gate hangs on the mux or on the first three
levels. At the tree stage every register moved by about 10 ps, and skew
stayed as it was.

=============================  ============  ============
Figure at the tree stage, SS   Run 14        Run 15
=============================  ============  ============
mc_clk registers, mean         300.9 ps      291.0 ps
latest midway arrival          322.1 ps      312.7 ps
skew                           50.4 ps       51.0 ps
=============================  ============  ============

2 Stages
--------

The stages after the scan database took the times below at 12 threads.
A CI dry run shared the machine during the global and detailed route, and
the detailed route of a rebuild of release 1.1 from the ECO stage on.

================  ==========  ==========
Stage             Run 14      Run 15
================  ==========  ==========
5_1_cts           56 s        68 s
5_cts             258 s       278 s
6_1_grt           241 s       196 s
6_2_route         1,349 s     1,520 s
6_2_eco_1         39 + 631 s  30 + 436 s
6_2_eco           34 + 79 s   26 + 62 s
6_final           138 s       102 s
================  ==========  ==========

The route ended with 0 markers. The extracted route read -7.9 ps of hold,
the first ECO round added 75 hold buffers, and the second round found
+4.5 ps and passed the database through.

3 Sign-off
----------

The sign-off run ended::

  SIGNOFF PASS ammolite_dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no lock copies to compare outside the project's
workspace. The figures are listed below beside run 14's.

===============================  ===================  ===================
Figure                           Run 14               Run 15
===============================  ===================  ===================
setup WNS, func, SS              +39.7 ps             +46.0 ps
hold WNS, func, FF               +4.3 ps              +4.5 ps
hold WNS, shift, FF              +5.6 ps              +6.0 ps
output hold, func / shift, FF    +46.2 / +9.7 ps      +46.5 / +10.5 ps
worst slew                       0.285 ns (FF)        0.284 ns (FF)
placed cells                     65,843               65,780
cell area                        10,356.1 um2         10,351.4 um2
routed utilization               52.2%                52.2%
wire length                      451,481 um           451,410 um
router markers, DRC markers      0, 0                 0, 0
static IR drop                   0.81%                0.81% (5.1 mV)
power, SS, workload              48.3 mW              48.4 mW
mutants                          28 of 30, 20 of 20   29 of 30, 20 of 20
===============================  ===================  ===================

The worst setup path of both runs runs from subchannel 0's rank register to
check_violations[26]. Coverage is 99.40% of lines and 97.93% of branches.

4 Own Checks
------------

The own checks gave the results below. Only the utilization check failed.

=======================  ==============================================  ========
Check                    Result                                          Verdict
=======================  ==============================================  ========
mc_clk insertion         333.4 ps latest late arrival (305.4 ps latest   pass
                         midway, 279.4 ps mean), limit 350 ps
skew                     mc_clk 53.7 / 47.0 ps, trc_clk 17.8 / 11.9 ps,  pass
                         apb_clk 6.9 / 7.0 ps (SS / FF), limit 80 ps
offset groups            -84.5, -56.6, -79.4 ps against -100, -60,       pass
                         -80 ps (SS), limit 20 ps
SLVT share               26 of 65,780 cells, limit 28%                   pass
hold buffers             1.38% (1,963 buffers, 143.1 of 10,351.4 um2)    pass
outline                  210.816 x 131.760 um, aspect 1.600              pass
utilization              48.38% at the floorplan, window 49.2 to 50.8%   fail
scan flush               16 chains, longest 956, 1,156 shift cycles      pass
four-state control       control outputs known in 400 samples            pass
scan-flop function       every SDFH cell takes SI alone while SE is 1    pass
=======================  ==============================================  ========

The history_read offset lies 15.5 ps from its plan at SS, against 6.1 ps in
run 14, and stays within the limit of 20 ps. The cause of the change was
not traced.

The utilization check fails as in run 14, since the floorplan is the same,
and the item stands in ``signoff/pending`` (``run14.rst``, section 4).

Every bad case of the own checks was caught except floorplan_step_down, as
in run 14, so the make ended with ``OWN-CHECKS-BAD FAIL: 1 cases missed``
and did not reach the other two groups of bad cases. ``make
check-scan-function-bad bench-bad`` was then run on the same folder, and
both passed: the scan-flop function check failed on d_leaks.lib, and the
testbench failed on idle_late and on loss_sync_hidden (a record between a
SYNC that counted dropped records and the loss SYNC behind it). The late
derate case read 355.6 ps late against 316.5 ps midway.

The worst FF hold at the macro inputs is +58.1, +16.7 and +10.8 ps (rclk,
wclk, trace buffers). ``scripts/boundary_trace.tcl`` traced every port of
the final database at SS and at FF with no failure, and its bad case
input_to_macro failed on cmd0_valid. ``make views THREADS=4`` wrote the
hand-off views in 226 s.

5 Rebuild From an Empty Folder
------------------------------

Run 17 is one ``make signoff THREADS=12 RUN_NAME="run 17"
SIGNOFF_ARGS=--record`` in a clean clone of commit 7938daa with an empty
build folder, from 14:32 to 15:48 UTC, beside a CI dry run. Its stage
inputs are those of run 15. It rebuilt release 1.2 from synthesis, and its
final netlist is byte for byte run 15's. The tree stage, global route and
final timing reports are the same, the sign-off run ended with the same
verdict and wrote the same 17 figures to ``runs/signoff.csv``, and the own
checks gave the same results, with the same miss of floorplan_step_down
among the bad cases. The detailed route took 1,277 s.

