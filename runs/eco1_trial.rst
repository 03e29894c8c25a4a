ECO 1 Trial on Run 11
=====================

The ECO 1 stage was first run by hand on run 11's routed database before
fill (``6_2_eco.odb``, release 1.1), step by step at 8 threads, before any
clean run. It decided the tap buffers, the setup step after the route, the
renamed start and the frozen table's exceptions. Its layout is not a
release, and the figures below are those of the trial.

1 Netlist and Placement
-----------------------

The resynthesis of the patched copy with the frozen script gave 63,778 cells
against the frozen 63,854. The cones of the four changed registers came to
the sizes below, and the change then removed the frozen cells that drove
nothing.

======================================  ===============
Item                                    Trial
======================================  ===============
cone of check_violations[12]            942 cells
cone of check_violations[28]            921 cells
cones of bus_read_data[0] and [1]       154 cells each
all cones, shared cells once            2,018 cells
cut nets found in the layout            510
frozen cells removed                    160
frozen nets that gained or lost pins    788
======================================  ===============

The first placed trial connected the new pins straight to the frozen nets.
The shadow's rank register of each subchannel then drove 94 pins at a slew
of 564 ps, and on the frozen nets' extracted parasitics frozen rank-timing
endpoints fell to -144.1 ps (check_violations[19]). With a tap buffer for
every cluster of up to 12 new pins on a frozen net of four or more (97 taps
on 41 nets), the block's worst setup and hold came back to +89.1 ps and
+5.9 ps, release 1.1's figures. The new cells moved 0.98 um on average from
their wanted places and 4.72 um at most.

2 Route
-------

The route took 2,743 nets and held 64,785 as fixed shapes (1,261,000 boxes),
with 2,832 beside new cells left movable, of which 364 changed. It converged
to no marker in six passes, in 1,804 s at 8 threads, at a peak of about
20 GB.

======  ==========
Pass    Markers
======  ==========
0       6,373
1       1,117
2       98
3       3
4       3
5       0
======  ==========

3 Timing after the Route
------------------------

The frozen ECO stage's first round read the extracted route as below.

::

  eco: before: slew 0 capacitance 0 hold_ps 1.6
  worst slack max -219.7
  tns max -341.2

The two bit-12 cones missed setup by 219.7 and 121.5 ps, against +321.8 and
+372.4 ps estimated at placement. On the worst path the routed nets carried
5 to 12 fF where the estimate gave 0.5 to 2.5 fF, and each single-drive cell
of the resynthesis took 60 to 80 ps. The ECO stage does not repair setup, so
the round only added 38 hold buffers (hold +1.6 to +5.6 ps), and the second
round passed its input through.

A setup step was added after the route (``eco/eco1_setup.tcl``). With the
resizer allowed to resize and swap pins of the new cells only, it reached
+25.4 ps estimated with 52 cells resized. Allowed to buffer as well, it
stopped on RSZ-3006 next to a frozen driver. With masters of fewer than 200
placed cells barred, so that every resized cell would find an unchanged cell
to borrow pin access from, it resized 5 cells and reached only -124.9 ps, so
that bar was dropped and the route ran the router's own pin access when a
resized cell had no such cell. That fallback failed in run 13 (DRT-1231,
``run13.rst``), so the setup step now steps such a cell down to the next
weaker drive of its function and places it again until every changed cell
has a peer, and then repairs once more with the masters that lacked one
barred. On the trial database the figures were as follows.

=====================================================  ==================
Setup step on the trial's extracted route              Worst setup, est.
=====================================================  ==================
before the step                                        -219.7 ps
resize and pin swap of new cells (52 cells)            +25.4 ps
after 24 steps down to masters with a peer             -11.9 ps
second repair with those masters barred, 7 more steps  -13.7 ps
=====================================================  ==================

The step now leaves a routable change but misses setup by 13.7 ps on the
estimate, so the route of its cells was not run. Buffering of the new nets,
which the resizer could not do beside frozen drivers, or a placement that
keeps each cone nearer its check-stage register, is the next thing to try.

4 Sign-off of the Trial Layout
------------------------------

The trial was carried through the frozen ECO rounds, fill and the final
stage without the setup step, and the ECO configuration was run on that
layout with a patched copy that still held the revision 1 testbench. The
run was stopped after the checks below, to free the machine for the clean
run, so gatesim, rtl, routing, drc, power, ir, goals and record were not
reached.

==========================================================  ========================================================
Check                                                       Result on the trial layout
==========================================================  ========================================================
lock, size, structure, design, placement, equiv             pass
frozen                                                      pass, 160 listed removals, every kept item unchanged
crossings, grid, parasitics, electrical, corners, lvs       pass
constrained, exceptions, clocks, sdc, macros                pass
slack                                                       fail, setup -219.7 ps (no setup step in the trial)
bench, coverage, mutants                                    fail, the copy's testbench still expected ID 0x44544501
==========================================================  ========================================================

Before the start was renamed, the frozen check could not read it: the
frozen ECO stage leaves instance ``eco_hold11533`` beside a net of that name,
which the final stage renames and Yosys refuses. The ECO now starts from a
copy with the final stage's rename (``eco/eco1_start.tcl``). On the routed
trial the frozen comparison then changed only placement, by the 160 removed
cells, with 2,115 cells added, none moved or resized and 3,267 nets
rerouted. A comparison of release 1.1's final layout with its own start gave
no added cell, so fill does not count as added.

5 Own Checks of the Trial Layout
--------------------------------

The own checks and their bad cases were run on the same trial layout
(``make own-checks own-checks-bad`` with the ECO folder as build folder and
the frozen floorplan). Every check passed and every bad case was caught,
except that the scan-flush check could not run at first: it reads the chain
lengths that the scan stage writes, which the ECO folder lacked. The ECO now
copies them from the frozen build, and the check then passed. The figures
are listed below.

==================  ==============================================================
Own check           Trial layout
==================  ==============================================================
mc_clk insertion    329.3 ps latest, 302.3 ps mean (limit 350 ps)
clock skew          54.6 ps at SS, 44.3 ps at FF (mc_clk)
offset groups       -98.4, -54.5, -80.0 ps against -100, -60, -80 ps
SLVT cells          8 of 70,127
hold buffers        1,934 buffers, 141.0 of 10,831.2 um2, 1.30%
utilization         49.36% at the floorplan, 54.0% routed
scan flush          16 chains, longest 956, 1,156 shift cycles
reset X check       control outputs known in 400 samples after reset
macro hold at FF    +51.3, +12.5, +12.9 ps (history read, history write, trace buffer)
==================  ==============================================================
