Run 13: Release 1.1 Rebuilt and ECO 1
=====================================

Run 13 is one ``make signoff THREADS=12 RUN_NAME="run 13"
SIGNOFF_ARGS=--record`` in a clean clone of commit d701417 with an empty
build folder, started at 23:45 UTC. It rebuilds release 1.1's layout with
the frozen flow, signs it off with ``signoff/ammolite_dte.toml``, builds the
ECO 1 layout from its routed database before fill, and signs that off with
``signoff/ammolite_dte_eco1.toml``, each half followed by the own checks.
Run 12, an earlier start at commit 7025e6b, was stopped in its power grid
stage once the trial had shown the routed setup miss (``eco1_trial.rst``,
section 3).

1 Release 1.1 Rebuilt
---------------------

The frozen half reproduced release 1.1. Its sign-off run ended SIGNOFF PASS
with 28 checks passed and the same figures as run 11: setup +89.1 ps, hold
+5.9 ps at FF, 68,134 cells of 10,610 um2, 48.6 mW, static drop 0.81%, 0
router and DRC markers, mutants 29 of 30 and 20 of 20.

::

  SIGNOFF PASS ammolite_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and every bad case passed on that layout, and the half wrote
status 0. The checks gave run 11's figures: mc_clk insertion
322.4 ps latest and 296.8 ps mean, skew 50.8 ps at SS and 41.3 ps at FF,
offsets -96.1, -56.9 and -77.5 ps, SLVT 8 of 68,134 cells, hold buffers
1.30%, utilization 49.36% at the floorplan, scan flush of 16 chains in 1,156
shift cycles, no unknown control output, macro hold at FF +48.9, +13.9 and
+12.6 ps.

The stage times at 12 threads, beside run 11's, are listed below.

================  =========  ==========
Stage             Run 11     Run 13
================  =========  ==========
1_synth           159 s      166 s
4_1_global_place  430 s      363 s
5_cts             465 s      514 s
6_1_grt           316 s      283 s
6_2_route         4,041 s    3,090 s
6_2_eco_1         1,396 s    1,335 s
6_2_eco           128 s      174 s
6_final           200 s      251 s
================  =========  ==========

2 ECO 1
-------

The ECO half started from the same database and repeated the trial's
netlist step exactly: 2,018 cells in the cones, 510 cut nets, 160 frozen
cells removed, 97 taps on 41 nets, and on the placement estimate the
block's setup and hold at +89.1 ps and +5.9 ps. Its first route took
2,075 s, with the trial's 2,743 nets and 364 changed neighbours.

The setup step then read the extracted route as the trial had (-219.7 ps,
TNS -341.2 ps) and resized 52 new cells to +25.4 ps estimated. Of those, 22
took masters that no unchanged cell of their orientation and track offsets
has, so the route of their 258 nets ran the router's own pin access over the
whole block, the fallback that the trial had started but not finished. The
detailed route then stopped at once::

  [ERROR DRT-1231] Pin u_async_fifo.g_slot\[2\].slot_value\[173\]$_DFF_P_/SE does not have access point
  === eco1_4_setup_route FAILED, see build/ammolite_dte_eco1/logs/eco1_4_setup_route.log
  === release 1.1 layout: 0, ECO 1 layout: missing (0 is a pass)

The pin belongs to an unchanged scan flop, which held one access point on
that pin in the step's input database, so the router's pin access dropped
it. The make ended with status 2 at 02:42 UTC, after 2 h 57 min. There is
therefore no ECO layout of run 13: no ECO sign-off run, no own checks of
the ECO layout, no ``--release`` and no views. Both misses stand in
``signoff/pending``.

The stage times of the ECO half are listed below. It ran beside release
1.1's sign-off from its start database on.

====================  ==========
Stage                 Run 13
====================  ==========
eco1_0_start          23 s
eco1_0_start_timing   81 s
1_synth (patched)     151 s
eco1_cones            12 s
eco1_1_netlist        12 s
eco1_2_place          95 s
eco1_2_timing         170 s
eco1_3_route          2,075 s
eco1_4_setup_timing   57 s
eco1_4_setup          530 s
eco1_4_setup_route    failed
====================  ==========

3 Next Step
-----------

The setup step must leave no resized cell without an unchanged cell to
borrow pin access from, since the router's own pin access over a routed
block cannot be trusted. After run 13 the step was changed to step such a
cell down to the next weaker drive of its function, and to repair once more
with the masters that lacked a peer barred. On the trial database that
leaves every changed cell with a peer but the worst path at -13.7 ps
estimated (``eco1_trial.rst``, section 3), so the ECO still misses setup
and a further change of the setup step, or of the cones' placement, is
needed before the next clean run. The commits after d701417 also give the
ECO folder the frozen chain lengths, without which the scan-flush check
could not have run on the ECO layout.
