Run 9: Full Route with the Fanout Trees and the Shorter Clock Tree
==================================================================

Run 9 was built by ``make signoff THREADS=12`` from a clean clone of commit
993f14e, with an empty build folder, from synthesis to the detailed route.
It differs from run 8 in three ways: the wide high-fanout nets (the
scan-enable nets of the split clock gates among them) are buffered by
fanout and location before the clock tree, the clock gates drive their
register clusters directly under a shorter tree, and the fast corner's wire
model is calibrated to run 8's extraction (Ammolite-DTE Design Plan,
section 7.8, and ``clock_tree.rst``, section 6).

1 Stages
--------

The stage times of both runs at 12 threads are listed below.

================  =========  =========
Stage             Run 8      Run 9
================  =========  =========
1_synth           not kept   140 s
2_floorplan       not kept   20 s
3_pdn             not kept   80 s
4_1_global_place  379 s      456 s
4_place           115 s      136 s
4_2_scan          77 s       83 s
5_1_cts           87 s       91 s
5_cts             312 s      484 s
6_1_grt           514 s      387 s
6_2_route         11,511 s   3,200 s
6_2_eco_1         n/a        52 + 861 s
6_2_eco           n/a        60 + 545 s
6_3_fill          20 s       29 s
6_final           189 s      222 s
6_gds             26 s       26 s
================  =========  =========

The make process peaked at 31.6 GB, in the detailed route.

2 Tree and global route
-----------------------

The fanout rule rebuilt 192 nets with 794 buffers, and every clock gate
drives its cluster directly (ICGx5 458, ICGx4 228, ICGx3 96). On placement
parasitics the tree stage read setup +103.2 ps and hold +8.0 ps, with 2 pins
over 80% of the slew limit off the tie net of the history macros' wmask
inputs. Global route had no overflow and read setup +72.2 ps, 11 SE pins
between 256 and 259 ps (limit 320 ps), and hold -75.7 ps, TNS -2,087 ps::

  [INFO RSZ-0046] Found 227 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 105 hold buffers.

The misses are the 35 apb_clk outputs against the flow-only budget of
``flow/hold_tighten.tcl``, which asks 200 ps more than the committed func
budget so that the outputs meet hold in shift. That amount was set for the
tree of run 6. With the shorter mc_clk tree the same layout read +43.5 ps at
these outputs in shift (shift SDC on global-route estimates, worst shift
hold +8.0 ps), so the route was let run. The 200 ps should be derived from
the tree in a later run; it is listed below.

3 Detailed route
----------------

The route converged in seven passes in 53 minutes, against 3 h 12 min for
run 8::

  [INFO DRT-0199]   Number of violations = 17385.
  [INFO DRT-0199]   Number of violations = 1927.
  [INFO DRT-0199]   Number of violations = 903.
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:18:20, elapsed time = 00:48:56, memory = 22467.26 (MB), peak = 25947.26 (MB)

The tree has 389 clock buffers where run 8 had 3,081, and the first pass
left 17,385 markers against 21,073.

4 ECO
-----

On the extracted routed layout the func hold at FF was -2.7 ps (TNS
-14.5 ps), on ten paths from the record register to window entries. A
sign-off timing run on a copy of that layout with fill and a final stage
(folder ``run9diag``, not the flow) read the same -2.7 ps and passed every
electrical item, so the slew of the scan-enable nets is met without an ECO.

The ECO stage took four attempts on run 9, as listed below. The sign-off
run that followed the third was stopped once its final stage showed the
-14.0 ps.

=======  ==========================================  ==========================================
Commit   ECO stage                                   Outcome
=======  ==========================================  ==========================================
993f14e  extraction in the repair session, stock     no wire removed, 844,156 markers at 30% of
         route                                       the first pass, stopped
bdb813c  extraction in a session of its own, stock   full-die passes (20 and 11 min), then
         route                                       DRT-1231 on an untouched scan pin, failed
37c691f  incremental route (untouched nets held as   176 nets routed in 427 s, 0 markers, hold
         fixed shapes), one round                    -14.0 ps after extraction on one scan link
9a50300  incremental route, two rounds               round 2: 3 hold buffers, 5 nets routed in
                                                     95 s, 0 markers, hold +5.0 ps
=======  ==========================================  ==========================================

The first round added 88 hold buffers and took every endpoint to at least
+4.9 ps but one scan link, ``count_record[1]`` to ``resync``, which read
-14.0 ps after extraction. The trace in ``eco.rst``, section 7, found the
cause: the resizer undid a hold buffer on that link and left the driver's
net, ``_001481_``, without its wire, and the round did not route it again.
The second round routed it with its own hold buffer on that net. The same first round on a
copy of the routed database at 3 threads (folder ``run9eco``) gave the same
-14.0 ps, with 1,414 s of detailed route and a peak of 13.2 GB.

5 Sign-off
----------

The whole ``signoff run`` with ``--record`` on the final layout (folder
``run9/build/ammolite_dte/signoff``) ended::

  SIGNOFF PASS ammolite_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are set beside run 8's below. They come from sign-off's
extracted timing, one corner a session, with 5% OCV.

=====================================  =====================  =====================
Figure                                 Run 8                  Run 9
=====================================  =====================  =====================
verdict                                OPEN (electrical)      PASS
setup slack, func, SS                  +43.7 ps               +90.1 ps
hold slack, func, FF / SS              +1.7 / +15.5 ps        +5.0 / +19.7 ps
hold slack, shift, FF                  +2.6 ps                +5.0 ps
pins over the slew limit               149 (worst 0.604 ns)   0 (worst 0.292 ns)
router markers / DRC markers           0 / 0                  0 / 0
placed cells                           71,646                 68,393
cell area                              11,287 um2             10,627 um2
utilization                            55.7%                  53.2%
wire length                            477,000 um             476,173 um
power, SS, workload activity           51.1 mW                48.5 mW
static IR drop                         0.81%                  0.81% (5.1 mV)
mutants, all / control                 28 of 30 / 19 of 20    29 of 30 / 20 of 20
=====================================  =====================  =====================

The record figures are in ``signoff.csv``, which the signoff command writes.

6 Own checks
------------

The own checks of ``make signoff`` ran on the final layout. Every check
passed but the mc_clk insertion delay, and every bad case was caught::

  FAIL  insertion mc_clk       latest 354.2 ps, mean 328.8 ps, limit 350
  PASS  skew mc_clk ss         49.7 ps, limit 80
  PASS  offset history_read    -83.8 ps against -100 planned, limit 20
  PASS  offset history_write   -53.9 ps against -60 planned, limit 20
  PASS  offset trace_buffer    -62.3 ps against -80 planned, limit 20
  PASS  hold_buffers   2165 buffers, 157.8 of 10626.5 um2, 1.49 %, limit 8 %
  PASS scan_flush: 16 chains, longest 956, 1156 shift cycles
  PASS xcheck: control outputs known in 400 samples after reset
  OWN-CHECKS-BAD PASS
  CHECK-SCAN-FUNCTION-BAD PASS

The insertion delay fell from 409.8 ps in run 8 to 354.2 ps, 4.2 ps over the
limit, and the mean from 383.8 to 328.8 ps. The same structure on run 8's
scan database had read 386.3 ps at global route. The worst FF hold at the macro inputs of each
offset group is +47.3 ps at the rclk inputs, +10.7 ps at the wclk inputs and
+14.7 ps at the trace buffers (run 8: +80.8, +16.2, +7.2 ps).

7 Open and unchecked
--------------------

- The mc_clk insertion delay is 354.2 ps against 350 ps, 4.2 ps over. It
  stands in ``signoff/pending`` with its cause.
- The flow-only hold budget of the apb_clk outputs (200 ps) over-asks with
  the new tree and stopped the global-route hold repair on those 35 outputs
  (RSZ-0064). Sign-off's shift hold passed, but the amount should follow
  the tree.
- The -14.0 ps scan link after the first ECO round was traced after the run
  (``eco.rst``, section 7) to a net that the first round left open. The
  final layout of run 9 has no open net.
- The make run was not one uninterrupted process. It was started at commit
  993f14e and stopped in the ECO stage twice, and the ECO stage was changed
  between the attempts (section 4). Each restart reran only the ECO stage and
  the stages after it, because no input of an earlier stage changed
  (``git diff 993f14e 9a50300`` touches only ``flow/eco.tcl`` and
  ``flow/eco_timing.tcl`` among the stage inputs). A clean build at 9a50300
  runs the same stages on the same inputs at the same thread count.
