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

The own checks on that layout gave run 11's figures: mc_clk insertion
322.4 ps latest and 296.8 ps mean, skew 50.8 ps at SS and 41.3 ps at FF,
offsets -96.1, -56.9 and -77.5 ps, SLVT 8 of 68,134 cells, hold buffers
1.30%, utilization 49.36% at the floorplan.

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

@@ECO@@
