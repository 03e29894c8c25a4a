Run 10: SLVT Root Path and Two-Buffer Macro Taps, Stopped in the ECO
====================================================================

Run 10 was built by ``make signoff THREADS=12 RUN_NAME="run 10"
SIGNOFF_ARGS=--record`` in a clean clone of commit 951ff6d with an empty
build folder, as one make process, not restarted. It stopped in the first
ECO round, whose route left one marker, so the run has no final layout, no
sign-off run and no own checks of its own. It differs from run 9 in its clock path and its ECO stage. The
trunk, the root mux and the top two buffer levels of the mc_clk tree are
SLVT, each macro clock pin has a buffer beside the pin and one beside the
tapped driver, the hold budget of the apb_clk outputs in the global-route
and ECO sessions is derived from the tree, and the ECO repairs in one
round to 6 ps with every open net routed again (``clock_tree.rst``,
section 7, and ``eco.rst``, sections 7 and 8). An earlier start of the same
run at commit 2719a2c was stopped in its tree stage, because the trial
route of the structure had shown that the fill stage lacked SLVT fillers.
Its layout after the tree and after the detailed route is drawn in
``run10_placed.png`` and ``run10_routed.png``.

1 Stages
--------

The stage times at 12 threads are listed below beside run 9's.

================  =========  =========
Stage             Run 9      Run 10
================  =========  =========
1_synth           140 s      138 s
2_floorplan       20 s       17 s
3_pdn             80 s       90 s
4_1_global_place  456 s      520 s
4_place           136 s      137 s
4_2_scan          83 s       106 s
5_1_cts           91 s       117 s
5_cts             484 s      449 s
6_1_grt           387 s      359 s
6_2_route         3,200 s    3,135 s
6_2_eco_1         52 + 861 s 78 + about 1,140 s, failed
================  =========  =========

The make process ran from 11:30 to 13:21 UTC. The detailed route peaked at
27.2 GB.

2 Tree and global route
-----------------------

The clock figures of each stage are listed below (SS, midway between early
and late, group errors against the plan). The tree stage holds no macro, and
the tap stage is the repair stage before its timing repair.

=============================  ==========  ==========  ==========
Figure                         Tree        Taps        Global
                                                       route
=============================  ==========  ==========  ==========
latest register (limit 350)    327.8 ps    327.8 ps    347.1 ps
mean register                  302.8 ps    303.7 ps    317.7 ps
skew (limit 80)                50.2 ps     49.8 ps     56.5 ps
root mux output                96.4 ps     96.4 ps     101.1 ps
history_read error             n/a         +1.2 ps     -6.2 ps
history_write error            n/a         +2.2 ps     -1.3 ps
trace_buffer error             n/a         +3.0 ps     -2.4 ps
=============================  ==========  ==========  ==========

The taps left the register mean where the tree had put it (303.7 against
302.8 ps), where run 9's taps had raised it by 23.6 ps. The repair stage
read setup +102.1 ps and hold +7.7 ps with 1,478 hold buffers. Global route
had no overflow and read setup +71.9 ps and hold +7.8 ps. Its hold repair
took the apb_clk outputs' budget from the tree and ended without RSZ-0064::

  hold_tighten: mux leads mc_clk -11.2 trc_clk 22.1 apb_clk 11.7 ps, 3892 ungated registers
  hold_tighten: hold budget of 35 apb_clk outputs tightened by 61.2 ps
  [INFO RSZ-0046] Found 164 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 219 hold buffers.

The slew report at 80% of the limit lists the tie nets of the history
macros' wmask inputs, as in run 9, and four SE pins within 0.6 ps of
256 ps.

3 Detailed route and ECO
------------------------

The route converged in seven passes in 3,135 s, with 0 markers::

  [INFO DRT-0199]   Number of violations = 17230.
  [INFO DRT-0199]   Number of violations = 2007.
  [INFO DRT-0199]   Number of violations = 1074.
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The ECO's extraction of the routed layout read setup +89.1 ps and func hold
-1.2 ps at FF, with no pin over its slew or capacitance limit. The round
repaired hold to its 6 ps target. As in run 9, the resizer backed out its
buffer on the scan link into ``resync``, and the stage's own buffer took
that link to +15.7 ps on its estimate. The round then routed 399 nets, with
404 short nets beside the changed cells left movable, and ended with one
marker after 1,094 s of detailed route, whose last pass was its 60th::

  eco: 201 cells new, resized or moved, 399 nets to route again (399 without a wire)
  eco: detailed route: 1094 s, 1 markers
  Error: eco.tcl, 582 eco: the route left 1 markers and 0 unrouted nets (6_2_eco_1_failed.odb)

The marker is a short on M2 between ``net6184`` and ``net11474`` at
(184.207, 71.046) um, and it stood from the third pass to the last.
``net11474`` is new, between two hold buffers of the round (``hold11474``
to ``hold10755``). ``net6184`` is an existing net of 26 loads driven by
``place6184``, longer than the 20 um up to which a net beside a changed cell
is left movable, so it was held as fixed shapes and the router could not
move it off the new net. The stage failed, as it must with a marker, and
make stopped there. A second route of the two nets in the same session,
tried afterwards on a copy, stopped the router with DRT-0053, so a second
route needs a session of its own (``eco.rst``, section 9).

4 Routed layout before the ECO
------------------------------

The ECO leaves the clock nets alone, so the own clock check and the macro
hold check were run by hand on ``6_2_route.odb`` with the ECO's extraction
(``6_2_eco_1_before.spef``)::

  PASS  insertion mc_clk       latest 301.0 ps, mean 275.3 ps, limit 350
  PASS  skew mc_clk ss         51.0 ps, limit 80
  PASS  skew mc_clk ff         41.4 ps, limit 80
  PASS  offset history_read    -96.1 ps against -100 planned, limit 20
  PASS  offset history_write   -56.9 ps against -60 planned, limit 20
  PASS  offset trace_buffer    -77.5 ps against -80 planned, limit 20

These figures are wrong in the insertion delay. The ECO's SPEF was written
in the ECO session, after it renamed the instances that carry a net's name
(``flow/names.tcl``), so read against ``6_2_route.odb`` it names pins that
the database lacks: the check printed 1,001 STA-1652 warnings, among them pins of the trunk buffers
``mc_clk_trunk8536`` and ``mc_clk_trunk8537``, and left those nets without
parasitics. The whole mc_clk tree below the trunk came out 21.5 ps early at
SS (16.5 ps at FF); trc_clk, apb_clk and the group errors, which are taken
against the register mean, read the same as on a consistent layout. The
same route, carried through the ECO, fill and the final stage on a copy
(``eco.rst``, section 10), reads 322.4 ps latest and 296.8 ps mean at SS,
50.8 and 41.3 ps of skew, and the same group errors of +3.9, +3.1 and
+2.5 ps, with no STA-1652 warning. The macro hold figures of this section
(+48.9 ps at rclk, +13.9 ps at wclk, +12.4 ps at the trace buffers) come
from the same mismatched session and are not used.

5 Open and unchecked
--------------------

- The ECO's route left one M2 short against a held net, so run 10 has no
  final layout and is not signed off. The ECO does not yet route the nets
  of a remaining marker again in a session of its own.
- The sign-off run, the own checks on a final layout, the views and
  ``signoff run --release`` did not run on run 10.
- The insertion delay and the offsets meet their limits on the routed
  layout carried through the ECO on a copy (section 4: 322.4 ps latest).
  The row in ``signoff/pending`` stays until a final layout of a run is
  checked.
- The search constant of the macro taps (68 ps) ran for the first time in
  run 10. Its groups were within 3.9 ps after routing.
