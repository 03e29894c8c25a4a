ECO Stage
=========

The ECO stage (``6_2_eco``) repairs the routed database before fill. Its
first session (``flow/eco_timing.tcl``) extracts ``6_2_route.odb`` and
writes the SPEF. The second (``flow/eco.tcl``) reads that SPEF, with the
func SDC and the flow-only hold budgets of ``flow/hold_tighten.tcl``, and
copies the database through unchanged when no pin is over the slew or
capacitance limit and hold has at least 2 ps. Otherwise it buffers each
slew-violating net by load clusters (``flow/bisect.tcl``), repairs hold,
legalizes only the new and resized cells, routes the touched nets again,
and fails when the route leaves a marker or an open net. ``6_3_fill`` reads
its output, ``6_2_eco.odb``. The stage was run on a copy of
``6_2_route.odb`` of run 8 (folder ``ammolite_dte_eco``, 4 threads, niced)
with ``make BUILD_DIR=... THREADS=4 -o .../6_2_route.odb eco``.

1 Stock route of the ECO
------------------------

The first trial (``runs/full_route.rst``, section 4, folder
``ammolite_dte_run8eco``) put 38 slew buffers on the two scan-enable nets
(116 and 147 loads) and 3 hold buffers on run 8, removed the wires of the
46 touched nets and ran ``detailed_route`` on the whole database. Its pin
access took 6 min 53 s at 6 threads over all 75,205 cells, and its first
pass then reached 10% after 7.9 minutes at 15.1 GB::

  [INFO DRT-0084]   Complete 50806 groups.
  [INFO DRT-0267] cpu time = 00:41:08, elapsed time = 00:06:53, memory = 3179.79 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:07:55, memory = 15094.83 (MB).

2 Cause
-------

The router of OpenROAD 26Q2 has no option for an incremental route
(``help detailed_route``). Its source (``FlexDR::main``,
``FlexDRWorker::init`` and ``initMarkers``) shows what it does instead.
When a net of the database carries wires, it runs its first three passes in
its incremental rip-up mode, which routes only the nets without wires. The
cost, though, lies in the set-up of each worker tile (7 by 7 global-route
cells, 53 by 33 tiles over the die): every routed net that crosses the
tile is built into it, with its grid graph, its cost map and a DRC engine,
and the whole tile is checked at the end. A tile is skipped only when no
routable net crosses it, which never happens on a routed die, and the
second pass cannot skip a tile either, because its marker count is taken as
at least 1. The first two passes therefore set up and check every tile, at
about the cost of a full-route pass: 10% of the trial's first pass took 7.9
minutes at 6 threads, and the whole first pass of run 8 took 50 minutes at
12. The other suspected causes were checked against the database of run 8,
as listed below.

=====================================  ===================================================  =========
Suspected cause                        Finding                                              Verdict
=====================================  ===================================================  =========
missing or stale guides                71,232 of 71,245 nets carry guides (saved by the     no
                                       route with ``-save_guide_updates``); the other 13
                                       are single-pin nets without wires
fill cells                             ``6_2_route.odb`` holds no filler; fill is the       no
                                       later stage
routed state lost on reading           the router reads every ROUTED wire as initial        no
                                       routing and switches to its incremental mode
rip-up mode of the first passes        incremental, but it limits the rip-up, not the       no
                                       tiles that are set up
tile set-up of the first two passes    every tile is built and checked                      yes
=====================================  ===================================================  =========

A second fault was found in the trial's script. Extraction re-encodes the
wires of the database in memory and drops every patch of the router
(123,451 in run 8, with 7,741,275 encoding entries before and 3,552,623
after), so the trial's ECO, which extracted before it wrote its database,
would have handed fill a layout without patches. The extraction now runs in
a session of its own, and the ECO writes its database before it extracts
the result.

3 Fix
-----

For its detailed route the ECO makes every untouched signal net a special
net, with a copy of its wires as STRIPE boxes (read by the router with
square ends, so the outline is exact, patches included). The router reads
special nets as fixed shapes, so a tile in which no ordinary net lies is
skipped in every pass. Three details of the router had to be dealt with:

- its guide reader tries to join the guides of a special net to pins, and
  stops with DRT-0218, so the guides of the held nets are set aside and
  created again after the route;
- its writer destroys the wires of every net of the block and rewrites only
  those of the nets it routed, so the own wires of the held nets are
  detached for the route and attached again afterwards, and the script
  fails if one of them changed;
- its writer of access points crashed (signal 11 in
  ``dbITerm::setAccessPoint``) on the pins of special nets, so the route
  leaves out the pin access, as described below.

Nets with a wire on M1 or M2 within 0.1 um of a changed cell stay ordinary
routed nets, so that the router can move them where a new pin cannot be
reached past them. Up to run 10 only such nets within 20 um stayed movable;
since run 10's marker (section 9) their length no longer counts. With every neighbour held
fixed, one M2 short stayed from pass 5 on (passes counted from 0); the
copies of that trial also lacked the patches, which an extraction in the
same session had dropped. A wider neighbourhood (M1 to M3 within 0.5 um,
931 nets) made the router set up most tiles again and passed 14 GB in its
first pass, so it was stopped.

The router's pin access is left out (``-no_pin_access``), since it runs
over every cell (8.5 minutes at 4 threads) and its writer crashed on the
pins of the special nets, after a route that had reached no marker. The
route reuses the access points that the full route stored, and each new
cell takes the pin-access pattern of an unchanged cell of the same master,
orientation and track offsets (origin modulo 36 on M1 and 270 on M2), with
an access point on every signal pin. The slew buffers are BUFx5, because
one such group of BUFx4 (R0, offset 0) holds only clock dummy loads, whose
outputs carry no access point. A trial that disconnected the pins of the
held nets instead kept the pin access, but reached 13.65 GB in its second
pass and was stopped.

4 Results
---------

The routes of the ECO on the same change (38 slew buffers, 3 hold buffers,
46 touched nets) are compared below, at 6 threads for the trial and 4 for
the rest.

==========================  ================  ==============  ==============  ==============
Figure                      Stock route       Held, no        Held, 931       Stage
                            (trial)           neighbours      neighbours      (final)
==========================  ================  ==============  ==============  ==============
ordinary nets in the route  71,286            46              977             179
pin access                  6 min 53 s        12 s            11 min 6 s      left out
first pass                  10% in 7.9 min    5 min 53 s,     40% in 3.6      6 min 48 s,
                                              186 markers     min             176 markers
second pass                 not reached       5 min 37 s, 12  not reached     8 min 21 s, 17
later passes                not reached       1 short from    not reached     15 s, 5;
                                              pass 5 on                       4 s, 0
detailed route              stopped           stopped in      stopped         948 s,
                                              pass 19                         0 markers
peak memory                 15.1 GB at 10%    11.2 GB         14.8 GB         12.2 GB (route),
                                                                              12.5 GB (stage)
==========================  ================  ==============  ==============  ==============

The stage ran for 58 s (extraction) and 1,397 s (``eco.tcl``). Its route
lines were::

  Number of snets:          71109
  Number of nets:           179
  [INFO DRT-0199]   Number of violations = 176.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 00:57:55, elapsed time = 00:15:30, memory = 11518.04 (MB), peak = 12212.41 (MB)
  eco: 46 touched nets routed, 133 movable nets beside them, of which 1 changed

The 179 ordinary nets carry 3,276 um of wire and 5,989 vias. Of the 71,240
untouched nets, the wire encoding and the guide count of 71,226 are
identical between ``6_2_route.odb`` and ``6_2_eco.odb``, the 13 single-pin
nets (``apb_pwdata[18]`` to ``[30]``) have no wire in either, and the one
that differs is the neighbour that the router moved, the short clock net
``clknet_0_u_window.g_lane[0].lane_clock``. The patches went from 123,451
to 123,536.

The timing of the extracted layout, with the func SDC and the flow-only
hold budgets, is listed below.

==========================  ================  ================
Figure                      6_2_route.odb     6_2_eco.odb
==========================  ================  ================
pins over the slew limit    150               0
capacitance violations      0                 0
setup WNS, SS               +43.7 ps          +43.6 ps
setup TNS, SS               0                 0
hold WNS, FF                -6.7 ps           +2.1 ps
==========================  ================  ================

5 Checks
--------

The stage was run again on its own output (folder ``ammolite_dte_eco/pass``).
It found nothing to repair and copied the database, byte for byte, in
52 s and 165 s::

  before: slew 0 capacitance 0 hold_ps 2.1
  nothing to repair: 6_2_route.odb passed through unchanged

The bad case ``tests/cases/eco/open_net.tcl`` (set in ``ECO_CASE``)
removes the wires of one new slew-buffer net after the route. Run on a
fresh copy of run 8 (folder ``ammolite_dte_eco/bad``), the route gave the
same result (875 s, 0 markers), and the stage then failed as it must, with
no ``6_2_eco.odb``::

  eco: applying open_net.tcl
  Error: eco.tcl, 502 eco: the route left 0 markers and 1 unrouted nets (6_2_eco_failed.odb)
  === 6_2_eco FAILED, see .../ammolite_dte_eco/bad/logs/6_2_eco.log

The marker count goes through the same test, but it was not seen to fail
on a real marker, since no route of the stage ended with one.


Fill, the final stage and sign-off were not run on the ECO's layout of run
8, so its DRC beyond the router's own check, its skew after the move of the
clock net and its sign-off timing with the committed SDC are not known
there.

6 Run 9
-------

Two changes were made before the stage served run 9. It now acts on the
committed constraints (below 2 ps of hold, or a pin over its slew or
capacitance limit) and repairs to 5 ps with the scan inputs' flow budget,
while the apb_clk outputs keep their committed budget. It also runs in two
rounds, each reading the extracted result of the one before. On run 9 the
first round added 88 hold buffers and routed 176 nets in 427 s at 12
threads (0 markers), and its extracted layout read -14.0 ps on one scan
link. The second round added 3 hold buffers and routed 5 nets in 95 s (0
markers), and left +5.0 ps. The same first round on a copy of the routed
database at 3 threads (folder ``run9eco``) took 1,414 s of detailed route,
peaked at 13.2 GB and gave the same -14.0 ps. Fill, the final stage and the
whole sign-off run followed on run 9 and passed (``run9.rst``).

7 Trace of the scan link in run 9
---------------------------------

The link from ``count_record[1]`` to ``resync`` was traced on copies of
run 9's databases (trial folder ``trace``), with the func SDC and the flow
budgets of the stage at FF. The first round was run again in a session of
its own up to the end of the hold repair, and its resizer gave the same 88
buffers (``hold11709`` to ``hold11797``) and the same -14.001 ps. The path
is compared below in three views: the extracted route before the round,
the repair's own timing at its end, and the extracted layout after the
round's route.

============================================  ==============  ==============  ==============
Stage of the path (ps, fF)                    6_2_route.odb   Repair, end of  6_2_eco_1.odb
                                              extracted       round 1         extracted
============================================  ==============  ==============  ==============
launch clock at ``count_record[1]/CLK``       175.54          175.54          175.54
load on ``QN`` (net ``_001481_``)             7.33 fF         1.44 fF         1.44 fF
slew at ``QN``                                44.82           15.13           15.13
``CLK`` to ``QN``                             42.78           29.33           29.33
wire to ``resync/SI``                         0.44            0.00            0.00
data arrival                                  218.75          204.87          204.87
capture clock at ``resync/CLK``               220.73          220.73          220.72
uncertainty, reconvergence                    +10.00, -17.14  +10.00, -17.14  +10.00, -17.14
library hold time                             4.33            5.28            5.28
slack                                         +0.84           -14.00          -14.00
============================================  ==============  ==============  ==============

The estimate and the extraction agree within 0.01 ps on every stage, and
neither clock path moved. What changed is the net ``_001481_``, which
carries ``QN`` to ``resync/SI`` beside it and to ``_111344_/A``, 44 um away.
Its 5.89 fF of wire is gone in both later views, because
``6_2_eco_1.odb`` holds that net with no wire at all. It is the only open
net of that database. ``6_2_route.odb`` and ``6_2_eco.odb`` have none.

The resizer's own trace (``set_debug_level RSZ repair_hold 3`` and
``RSZ journal 4``) shows how. At its 21st endpoint, ``resync/SI`` at
+0.84 ps, it put ``hold11719`` in front of ``resync/SI`` and then undid it::

  [DEBUG RSZ-repair_hold]  count_record[1]$_SDFF_PN0_/QN hold_slack=10.742/0.838 setup_slack=1073.381/1082.304 fanouts=1
  [DEBUG RSZ-repair_hold]  insert hold11719
  [DEBUG RSZ-journal] journal restore starts >>>
  [DEBUG RSZ-journal] Undid 0 up 0 up_match 0 down 0 buffer 0 clone 0 swap 0 vt_swap 0 unbuf
  [DEBUG RSZ-journal] journal restore ends <<<

The resizer undoes a hold buffer when the driver's slew rises by more than
a fifth or when setup gets worse below its margin. With
``-allow_setup_violations`` the same buffer was undone, so the slew test
made the decision. The undo reconnects the pins, but the net keeps neither
its wire in the database nor parasitics in the timer, so it is timed on its
pin capacitance from then on. The repair's second attempt on the same
endpoint (``hold11798``) was undone again, against the slew of the bare
net. Each undo also sets the resizer's buffer count to zero, which is why
the Buffers column of its table fell from 10 to 4 and ended at 0, and the
repair then stopped with no progress counted::

  [DEBUG RSZ-repair_hold] inserted -78
      final |       0 |       0 |            0 |    +0.0% | -14.001 | -14.001 | resync$_SDFF_PP0_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage routed again only the nets of new, resized or moved cells, so
``_001481_`` stayed open, and its open-net check covered only those nets and
their neighbours. The -14.0 ps that the extraction gave was the timing of
an open net. The second round routed it only because its first hold buffer
(``hold11801``) was placed on that net. Run 9's final layout has no open net,
so its sign-off stands.

The slew rise itself was not reproduced outside the resizer. The same
BUFx2 put in front of ``resync/SI`` with ``insert_buffer`` on the extracted
session lowered the driver's slew at SS from 102.5 ps to 95.5 ps (90.5 ps
with a placement estimate for the changed net) and took the link to
+14.6 ps (+15.1 ps).

8 One round
-----------

Four changes let one round meet the margin:

- A placement estimate is made before the SPEF is read over it, so that a
  net which the repair changes has a Steiner wire with the fast corner's
  calibrated RC (warning EST-0027 is gone).
- Each endpoint that the resizer leaves under its target gets BUFx2 hold
  buffers of its own, one at a time at its pin, with ``insert_buffer``. The
  insertion also gives the bare driver net an estimate again.
- Every signal net without a wire is routed again, and the open-net check
  covers every net of the block.
- The repair aims at 6 ps. The 5 ps margin is kept after extraction only
  with the estimate-to-extraction gap measured below.

The gap was measured on the round with a 5 ps target (trial folder ``one``),
by comparing each endpoint's slack in the repair session at the end of the
repair with its slack on the extracted layout after the route. Over the
1,842 endpoints within 12 ps, extraction gave a median gap of 0.00 ps, a
largest shortfall of 0.73 ps (``u_window.entries[1088]/D``, 10.95 ps
estimated, 10.22 ps extracted) and a largest gain of 3.97 ps. Among the 38
endpoints estimated under 6 ps the largest shortfall was 0.17 ps, and the
worst of them (``u_window.entries[1081]/D``) read 4.90 ps after extraction.
The target is the margin plus the largest shortfall, rounded up to 1 ps.

The rounds on copies of run 9's ``6_2_route.odb`` are compared below, at
4 threads, niced, on a machine shared with other runs. Hold is the worst
func hold at FF on the extracted layout with the flow budgets of the stage,
and shift hold is the worst at FF with the committed shift SDC, read by a
session of its own on the same SPEF.

=============================  ================  ================  ================
Figure                         Run 9, round 1    One round,        One round,
                               (12 threads)      5 ps target       6 ps target
=============================  ================  ================  ================
hold buffers (resizer + own)   88 + 0            88 + 1            115 + 1
nets routed again              176               178               232
detailed route                 427 s, 0 markers  966 s, 0 markers  1,385 s, 0 markers
open nets after the route      1                 0                 see below
route peak memory              not kept          13.3 GB           15.9 GB
func hold, FF                  -14.0 ps          +4.9 ps           see below
shift hold, FF                 not read          +5.04 ps          see below
``resync/SI``, func, FF        -14.0 ps          +18.7 ps          see below
setup WNS, SS                  +90.1 ps          +90.0 ps          see below
stage time (both rounds)       52 + 861 s,       57 + 1,388 s,     see below
                               60 + 545 s        84 + 185 s
=============================  ================  ================  ================

With the 5 ps target one round left every endpoint but one at or above the
margin. The second round found hold at +4.9 ps, above its 2 ps trigger, and
passed the database through in 185 s. Fill and the final stage followed
(``6_final`` read hold +4.9 ps, setup +90.0 ps). The worst endpoint,
``u_window.entries[1081]/D``, was estimated at 5.06 ps and extracted at
4.90 ps, which is the gap that the 6 ps target covers. The link into
``resync`` got one buffer of the stage's own (``eco_hold11799``), estimated
at +15.8 ps and extracted at +18.7 ps, since the rerouted net ``_001481_``
came out heavier (8.48 fF on ``QN``) than its placement estimate.

The first round with the 6 ps target (trial folder ``six``) routed its 232
nets to 0 markers in 1,385 s and then stopped before writing its database,
when a guide of a held net could not be created again::

  Error: eco.tcl, 555 Wrong # args.:odb::dbGuide_create net layer via_layer box is_congested  argument 6

The same restore had passed in every earlier round, and the failing entry
was not printed, so its cause is not known. No later stage routes, so a
guide that cannot be created again is now reported with its entry and left
out, and the count is written in the stage's report. That change has not
yet run to the end of a round.

9 Run 10
--------

Run 10 ran the stage of this record, with the 6 ps target, on its own routed
layout (func hold -1.2 ps at FF after extraction). The resizer again backed
out its buffer on the scan link into ``resync``, and the stage's own buffer
took the link to +15.7 ps on its estimate. The round changed 201 cells and
routed 399 nets, with 404 short nets beside them movable, in 1,094 s at
12 threads, and left one marker from its third pass on::

  violation type: Short
          srcs: net:net6184 net:net11474
          bbox = (184.2070, 71.0460) - (184.3070, 71.0640) on Layer M2

``net11474`` joins two new hold buffers. ``net6184`` is an untouched net of
26 loads, longer than the 20 um up to which a net beside a changed cell is
left movable, so it was held as fixed shapes. The stage failed on the marker
and the run stopped (``run10.rst``). The same round with a 5 ps target on a
copy of that layout also stood at one M2 marker after its first passes, and
was stopped.

A second route of the markers' nets was then tried on another copy, in the
same session after the first route and the release of the held nets, with
every other net held again (2 nets routed, 795 beside them movable). The
router stopped at the start of its first pass::

  [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

So the router does not take a second ``detailed_route`` in the session of
the first, and the change was not put into the flow. A second route in a
session of its own, on the written database, is the next thing to try.

10 Movable neighbours of any length
-----------------------------------

The wire of ``net6184`` crossed the new hold buffer ``hold11474`` on M2
(the short lies on the buffer's lower edge, at y = 71.046 um against the
cell's 71.010 um), so the neighbour test had found it, and only its length
(27 pins spread over 18 by 24 um) held it fixed. On run 10's failed round, 466
nets had a wire on M1 or M2 within 0.1 um of a changed cell, and the length
rule held 69 of them, up to 77 um long. The length rule was therefore
dropped: every net with such a wire stays movable.

The round was run again with that rule on a copy of run 10's
``6_2_route.odb`` (folder ``eco11``, 12 threads, beside the first stages of
run 11). It made the same repair and routed clean::

  201 cells new, resized or moved, 399 nets to route again (399 without a wire)
  67533 untouched nets held as fixed shapes (1387997 boxes), 473 beside changed cells left movable
  detailed route: 856 s, 0 markers
  399 touched nets routed, 473 movable nets beside them, of which 6 changed
  561103 guides of the held nets created again, 0 left out
  after: slew 0 capacitance 0 hold_ps 5.9

The route's passes left 109, 11, 8 and 0 markers and peaked at 22.4 GB. The
extracted func hold at FF is +5.9 ps against the 5 ps margin, so one round
met hold. Run 11 was built from the commit with this rule, and its stage
repeated the round exactly (898 s of detailed route, 0 markers, +5.9 ps).
Its second round found hold above its 2 ps trigger and passed the database
through unchanged, and fill, the final stage and the whole sign-off run
followed (``run11.rst``). The second round stays as that check, at the cost
of one extraction and one timing session (178 s in run 11).

11 Open
-------

- An ECO route that leaves a marker against a held net still fails the
  stage. Since section 10 such a net is movable whenever its wire lies
  beside a changed cell on M1 or M2; a held net further away was not seen
  in a marker. A second route of the markers' nets in a session of its own
  was not tried.

- On run 9's copy the 6 ps round of trial folder ``six2`` was stopped in
  the second pass of its route (94 markers after the first, at a load of
  28), so its result there is not known. On run 11 the 6 ps round met hold
  in one round (+5.9 ps func and +6.1 ps shift at FF in sign-off), left out
  no guide, and its route peaked at 22.1 GB at 12 threads with 473 movable
  nets.
- The 6 ps target covers the largest shortfall of extraction against the
  repair's estimate seen on run 9 (section 8). Run 11's estimate and its
  extraction were not compared endpoint by endpoint.
- The bad case ``tests/cases/eco/held_open_net.tcl`` was run once, on a
  copy of run 9's ``6_2_route.odb`` with the flow of this record (6 ps
  target, 4 threads). The round routed its 232 nets to 0 markers in
  1,339 s, created all 570,031 guides of the held nets again (0 left out),
  and then failed on the net that the case opened, as it must::

    held_open_net: wires of _000000_ removed
    eco: net _000000_ has no wire
    Error: eco.tcl, 582 eco: the route left 0 markers and 1 unrouted nets (6_2_eco_1_failed.odb)

- The resizer's slew rise on the ``resync`` link was not reproduced outside
  it (section 7).
