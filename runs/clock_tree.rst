Clock Tree Structure
====================

The mc_clk tree serves 14,400 registers, of which about 10,600 sit behind 390
clock gates. The gates fall into two kinds. About 360 small gates (bank
shadows, rank timing stamps) drive 16 to 18 registers each, and about 30
large gates (window entries and lanes, packer stages, FIFO slots, drain hold
register) drive 135 to 256 registers spread over up to 77 x 47 um. The trials
below were run on the depth-8 netlist of the same floorplan (build folder
``ammolite_dte_try1``), with the root mux and the gates swapped to LVT as in
the current RTL. Arrivals are SS, midway between early and late, with
placement parasitics.

1 Trials
--------

Three structures were built from the same scan-stitched database.

=====  ==========================================  ===========  ===========  ======  ==========
Trial  Structure                                   Free regs    Gated regs   Mean    Spread
=====  ==========================================  ===========  ===========  ======  ==========
A      tree builder, insertion delay balanced      493 to 591   493 to 591   539     98 ps
B      tree builder, ``-no_insertion_delay``       272 to 301   340 to 502   378     230 ps
C      B, then every gate on an earlier tap        550          685 (worst)  n/a     diverged
=====  ==========================================  ===========  ===========  ======  ==========

In trial A the tree builder treats the clock gates as macro sinks, builds a
separate tree for them and pads the free register tree with 15 delay buffers
(about 280 ps) to meet the latest gated branch. The latest branches are the
large gates, whose own subtrees take 150 to 210 ps behind the gate. The
clock path to a late window register reads as follows::

  mc_clk (in)                              21.5
  mc_clk_trunk (2 x BUFx12f)               54.0
  u_mc_clock_mux.u_clock_select (AO22x2)   52.2
  delaybuf_176 ... delaybuf_190            279.8
  clkbuf_0_mc_root_regs ... clkbuf_leaf    185.5

Trial B removes the padding. The free registers then arrive 90 ps earlier
than the small gated branches and 200 ps earlier than the large ones, which
would cost hold buffers on every path from a free register into a gated one.

Trial C gave every gate a buffer of its own on an earlier net of the free
tree, chosen by estimated arrival. The 390 tap buffers loaded the upper
levels of the tree so much that the root net moved from 122 to 255 ps and the
free registers from 288 to 550 ps after the first pass. The remaining passes
only chased that shift, so the trial was stopped.

2 Decision
----------

The flow keeps the structure of trial A, because it is the only one of the
three that holds the skew near the limit and keeps hold repair small. It
misses the specification's insertion delay of 350 ps by about 190 ps. The
cause is the depth of the large gated branches, and a fix needs the large
gates placed at the centroid of their registers and fed from the upper tree
levels by a few dedicated buffers, with the small gates left on the leaves.
That change was not tried in this pass.

3 Gate split
------------

The fix named above was tried on the scan-stitched database of run 4
(folder ``cts_clone``), at the tree stage with placement parasitics and SS
arrivals midway between early and late, the macros left out. Of the 384
gates, 20 drive more than 24 registers (18 on mc_clk, 2 on trc_clk), spread
over up to 107 x 58 um. Each gate over 24 registers, or whose registers span
more than 20 um, is copied onto clusters found by recursive bisection at the
median of the longer side. Every copy has the same master and the same CLK,
ENA and SE nets, and every gate is placed at the centre of its registers.
The tree builder then gives each copy the two buffer levels of a bank shadow
gate. The flow checks that every gated register keeps a gate with the same
inputs, and stops otherwise.

The trials are compared below (times in ps).

=================================  ======  ========  =====  ===========  ================
Trial                              Latest  Earliest  Skew   Free regs    Behind large gate
=================================  ======  ========  =====  ===========  ================
tree builder alone                 568.0   480.7     87.3   523 to 555   147 to 205
large gates split at 24            414.5   350.7     63.9   382 to 415   63 to 113
as above, every gate centred       413.3   354.3     59.0   381 to 413   64 to 113
split at 16, centred               414.2   331.2     83.0   382 to 414   63 to 112
split at 24 or 20 um, centred      396.8   335.9     60.9   365 to 397   14 to 77
=================================  ======  ========  =====  ===========  ================

The last trial split 74 gates into 370 more copies. A cluster limit alone
left clusters up to 25 x 48 um, whose branches were 100 to 113 ps deep, and
the span limit brought the latest register from 413 to 397 ps. A sink
clustering diameter of 20 um in the tree builder spread the free registers
from 32 to 82 ps and was dropped.

The macro taps and the repair of the same stage gave the figures below.

===================================  =====================  ====================
Figure                               Tree builder alone     Split, 24 or 20 um
===================================  =====================  ====================
registers, latest / earliest / skew  583.1 / 480.7 / 102.4  415.5 / 342.5 / 73.0
hold before repair, FF (worst, < 0)  -64.2 ps, 1,298        -29.1 ps, 553
setup before repair                  -12.7 ps               -167.9 ps
hold buffers, share of cell area     2,695, 1.77%           2,250, 1.45%
setup / hold after repair            +30.8 / +7.9 ps        +21.8 / +7.9 ps
===================================  =====================  ====================

The worst setup path before repair is the clock-gating check at the enable of
a split packer gate, whose enable now fans out to 16 copies. repair_design
buffers it. The split is kept from run 6 on. Insertion still misses 350 ps by
about 65 ps. The mux output arrives at 115 ps (two trunk buffers of 50 and
75 ps and the AO22 mux), and a gated branch then passes five levels of the
gate tree, the gate and two buffer levels, which the tree builder meets on
the free registers with four delay buffers (about 73 ps). A shorter trunk, a
faster mux or fewer levels behind each gate are the remaining causes, and
none was tried.

4 SLVT clock cells
------------------

Run 7 (built on its own branch from the flow of run 6) took the gates, the
three root muxes, the trunk and every tree buffer to SLVT, which the
specification allows up to 28% of the cells. The tree builder found no
layout for SLVT dummy loads while the SLVT LEF was read after the database
(CTS-0118), so the run was built without dummy loads, and the LEF was read
with the others at the floorplan. The figures are SS, from the own clock
check with global-route parasitics, against run 6 (same flow in LVT). The
tree-stage figures of the SLVT column are from a trial on the scan database
of run 6 with the same cells, at placement parasitics.

==============================  ============  ============
Figure                          Run 6 (LVT)   Run 7 (SLVT)
==============================  ============  ============
latest register, tree stage     424.0 ps      356.5 ps
spread, tree stage              61.3 ps       50.9 ps
latest register, global route   455.6 ps      407.9 ps
mean register, global route     425.0 ps      370.6 ps
skew, global route              71.0 ps       87.9 ps
history_read offset error       -9.5 ps       -20.5 ps
trace_buffer offset error       -20.6 ps      -20.6 ps
hold buffers                    2,192         1,827
setup / hold, global route      +31.9 / +5.1  +37.6 / +5.3
==============================  ============  ============

SLVT took 48 ps off the insertion delay at global route, but the skew grew
from 51 ps at the tree stage to 88 ps at global route, over the limit of
80 ps, while run 6 kept it. A tree-stage trial of run 7 with dummy loads (the
LEF read at the floorplan serves them) read 366.6 ps latest and 60.6 ps
spread, so the dummy loads are not the cause of the lower skew at the tree
stage. The growth from the tree stage to global route was not traced. Run 6
went on to detailed routing, because it is the only one of the two that
meets the skew limit. Insertion delay stays missed after the three
structures tried (tree builder options, gate split, SLVT), with 455.6 ps
at global route as the figure of the routed run.

5 Gates driving their clusters
------------------------------

The plan's budget at RTL freeze gives 90 ps to the root, 170 ps of tree,
50 ps to a clock gate that drives its cluster directly and 40 ps to wire and
margin. A structure to that budget was built from the scan-stitched database
of run 8 (build folder ``ammolite_dte_clock``), with the RTL, the constraints
and the outline unchanged. Figures are SS, midway between early and late,
from the arrival measure of ``scripts/check_clocks.tcl``. The tree stage uses
placement parasitics, and the global-route figures of run 8 come from its
``6_1_grt.odb`` routed again globally with the flow's layer adjustments.

The structure differs from run 8 as follows:

- the root mux is moved to the centre of the core, level with the mc_clk
  pin, so that the trunk runs straight (105 um instead of about 135 um) and
  the AO22x2, already the largest AO22 of the kit, drives only the adjacent
  root buffers
- the trunk is two BUFx16f at a third and two thirds of the run, in place of
  two BUFx12f
- every gate is sized to its cluster (ICGx3 up to 6 registers, ICGx4 up to
  12, ICGx5 above, which have the input capacitance of ICGx1) and its output
  net is passed to ``set_cts_config -skip_nets``, so the gate drives its
  registers with no buffer behind it
- the tree builder clusters up to 12 gates within 25 um (default 4 within
  84 um, whose leaf stages took up to 67 ps), with BUFx16f at the root and
  BUFx8, BUFx12f and BUFx16f in the tree

The latency balancer then inserted no delay buffer on mc_clk, against 86 in
run 8, and the tree holds 389 clock buffers against 3,081.

Trials at the tree stage, all with the gates sized and skipped, led to this
choice (latest register, mux output and skew, in ps). The first three trials
keep the tree builder's default gate clusters.

======================================================  =======  =======  =====
Trial                                                   Latest   Mux      Skew
======================================================  =======  =======  =====
run 8                                                   424.0    133.4    61.3
one BUFx24 halfway, mux where placed                    393.9    132.8    62.2
two BUFx16f at 0.35 and 0.70, mux where placed          399.6    138.5    62.2
BUFx16f at the pin and BUFx24 at the mux                403.5    142.5    62.2
as above, mux at the centre, gates 8 within 25 um       356.2    114.3    53.8
two BUFx16f at thirds, mux at the centre, 8 within 25   351.6    109.7    53.8
three BUFx16f, register clusters of 20 within 30 um     365.1    123.3    53.7
two BUFx16f at thirds, 16 gates within 30 um            355.9    110.4    67.0
as above with BUFx24 root and tree buffers              367.7    110.5    69.3
two BUFx16f at thirds, 12 within 25 um, larger gates    348.2    109.9    52.6
======================================================  =======  =======  =====

The last line is the structure. Its figures against run 8 are given below
for the tree stage, after the macro taps and the repair (``5_cts``) and at
global route, in ps. The offsets are the error of each group's mean against
its plan, and the slacks are the stage's own reports (setup SS, hold FF).
The repair and the global route of the structure are the flow's own scripts,
unchanged.

=============================  ========  ========  ========  ========  ========  ========
Figure                         Run 8     Gates     Run 8     Gates     Run 8     Gates
                               tree      tree      repair    repair    GRT       GRT
=============================  ========  ========  ========  ========  ========  ========
latest register (limit 350)    424.0     348.2     438.8     369.0     455.7     388.3
mean register                  398.1     325.8     410.6     348.6     425.1     363.1
skew (limit 80)                61.3      52.6      68.6      50.9      71.1      56.9
root mux output                133.4     109.9     133.4     109.9     138.1     114.4
history_read error             n/a       n/a       -5.0      -15.5     -9.6      -22.2
history_write error            n/a       n/a       -6.7      -22.1     -8.7      -27.9
trace_buffer error             n/a       n/a       -16.7     -22.8     -20.4     -27.8
setup WNS                      n/a       n/a       +30.7     +89.0     +13.6     +51.2
hold WNS                       n/a       n/a       +7.8      +7.9      +8.0      +7.3
hold buffers, area share       none      none      1.42 %    1.14 %    1.91 %    1.66 %
delay buffers on mc_clk        86        0         86        0         86        0
clock tree buffers             3,081     389       3,081     389       3,081     389
=============================  ========  ========  ========  ========  ========  ========

The hold-buffer share is that of ``scripts/check_cells.tcl`` (limit 8%),
with 2,195 and 1,648 buffers after the repair and 2,957 and 2,408 at
global route.

The structure meets the insertion limit at the tree stage only (348.2 ps),
and misses it after the repair (369.0 ps) and at global route (388.3 ps),
where all three offset groups are 22 to 28 ps early, over the 20 ps limit.
The skew (56.9 ps), the slacks (+51.2 and +7.3 ps) and the hold buffers
(1.66%) meet their limits at global route, which had no overflow. The
reasons below are read from the clock path of a late gated register (bank
14 row register of subchannel 0, SS late arrival, after the repair)::

  mc_clk (in)                                    19.8
  mc_clk_trunk (2 x BUFx16f)                     58.0
  u_mc_clock_mux.u_clock_select (AO22x2)         41.1   118.9 at the root
  clkbuf_0 ... clkbuf_leaf (5 x BUFx16f)        217.4   (193.8 at the tree stage)
  u_row_gate.u_icg (ICGx5, 18 registers)         56.5   392.8 after the taps

- The root is reached at 118.9 ps against 90 ps. The AO22x2 alone takes
  41 ps at SS with a load of 5 fF, and the input pin 20 ps, which leaves
  about 30 ps for the 105 um trunk.
- The macro taps of ``hang_macro_clocks`` are chosen on the two top levels
  of the tree, because the macros must arrive 60 to 100 ps before the
  register mean, and their buffers are placed at the macro pins. The long
  tap wires raise the load of ``clkbuf_0_mc_root`` from 16.6 to 38.3 fF and
  add 23.6 ps to every register. The tap search sees the mean before this
  load, so after the repair the history_write and trace_buffer groups are
  22.1 and 22.8 ps early against their plan, and global route adds about
  6 ps more to the registers than to the macros. Run 8 had a delay chain
  below the root, which gave the taps early nets away from the register
  tree. Tap buffers placed at their driver instead of at the macro would
  keep the wire behind the tap buffer, and were not tried.
- An ICGx5 driving 18 registers takes 52 ps with a slew of 57 ps, over its
  budget of 50 ps. ICGx8DC and ICGx6p67DC have 2.7 times the input
  capacitance and were not tried.
- The five buffer levels above the gates take 194 ps at the tree stage,
  against 170 ps. Larger gate clusters (16 within 30 um) or BUFx24 in the
  tree gave a later latest register and a skew near 70 ps.

A second call of ``hang_macro_clocks`` in the repair stage, which finds the
tap buffers in place and tunes them again against the loaded tree (mean
349.8 ps), brought the groups to -0.6, +4.4 and +16.2 ps after the repair,
with the latest register at 368.0 ps, a skew of 63.9 ps, setup and hold
slack of +70.9 and +8.0 ps and 1,569 hold buffers (1.09%). It was not taken
to global route, and it leaves the insertion delay where it was.

The structure without the second call was not put into ``flow/``. It shows
that gates driving their clusters directly remove the delay chain and 2,700
clock buffers, and take 76 ps off the latest register at the tree stage and
67 ps at global route, but the macro taps and the root path keep it over
350 ps after the repair.

6 The structure of run 9
------------------------

The structure of section 5 with the second tap pass was then taken to global
route together with the fanout trees of the scan-enable nets and the
calibrated fast corner, from the scan database of run 8 (folder
``ammolite_dte_fan4``). The same input with run 8's tree (folder
``ammolite_dte_fan3``) gives the comparison. Arrivals are at SS on
global-route estimates, measured as ``scripts/check_clocks.tcl`` measures
them.

=============================  ===============  ===============
Figure                         Run 8 structure  Run 9 structure
=============================  ===============  ===============
latest register (limit 350)    457.0 ps         386.3 ps
mean register                  425.1 ps         358.8 ps
skew (limit 80)                72.8 ps          69.3 ps
history_read error             -9.0 ps          -8.1 ps
history_write error            -8.4 ps          +4.9 ps
trace_buffer error             -20.1 ps         +11.7 ps
setup / hold slack             +21.4 / +7.8 ps  +56.1 / +7.9 ps
clock buffers / delay buffers  3,081 / 95       389 / 3
hold buffers                   3,031            2,398
=============================  ===============  ===============

Every figure holds at global route except the latest register, which is
36 ps over the limit on the estimate. Run 8 fell by 46 ps from global route
(455.7 ps) to the extracted layout (409.8 ps), because the estimate of the
clock wires on M5 is pessimistic, so about 340 ps is expected after routing.
On that ground the structure was put into the flow and routed as run 9.


7 The structure of release 1.1
------------------------------

Run 9 ended 4.2 ps over the insertion limit after routing (354.2 ps at the
latest register). Two parts of its clock path fall on every register alike
and were taken first. The root mux output was reached at 114.4 ps at global
route against the 90 ps of the budget, and the macro taps, whose buffers
stood at the macro pins, hung their long wires on the top tree levels and
added 23.6 ps to every register. The trials below start from run 9's scan
database (``4_2_scan.odb``) with the SLVT views added, and run the flow's
tree, tap and repair stages and its global route. Figures are SS, midway
between early and late, from the clock figures that these stages now
report (``reports/*_clocks.txt``), which measure as the own clock check
does.

The trials differ as follows:

- SLVT levels: the trunk and the root mux always, and one or two buffer
  levels below the mux (one level is the first buffer of each of the gated
  and the free tree, two adds the buffer below each of those)
- taps: one buffer beside the tapped driver (BUFx12f or BUFx8), or two
  buffers, a BUFx8 beside the driver and a BUFx12f beside the macro pin
- tap nets: in trial A the search could still use the mux output and the
  trunk ahead of the mux, which would give a macro mc_clk in shift; from B
  on only tree buffers below the mux qualify
- in trials A to C the search measured the distance from the buffer's last
  place rather than from the macro pin, which trial D corrects

=====  ======  ============  =======  =======  ====================  =======  =======  ====================
Trial  SLVT    Taps          Taps     Taps     Taps errors           GRT      GRT      GRT errors
       levels                latest   mean     read, write, trace    latest   skew     read, write, trace
=====  ======  ============  =======  =======  ====================  =======  =======  ====================
run 9  none    BUFx4 at pin  368.0    349.8    -0.6, +4.4, +16.2     386.3    69.3     -8.1, +4.9, +11.7
A      1       BUFx12f       340.3    316.1    -2.9, +4.7, 0.0       n/a      n/a      n/a
B      1       BUFx8         332.2    308.0    +20.7, -5.1, +10.0    n/a      n/a      n/a
C      2       BUFx8         328.2    303.9    +24.9, -16.3, +12.0   347.9    56.5     -4.1, -20.7, -8.7
D      2       BUFx12f       329.0    305.0    +12.2, -7.0, -1.0     348.4    57.1     -12.0, -10.6, -18.5
E      2       BUFx8         327.8    303.8    +25.5, -4.9, +8.3     347.1    56.5     -4.6, -8.7, -18.9
F      2       two buffers   328.6    304.0    +4.2, +4.6, +5.1      348.1    57.5     -2.6, +0.6, -1.2
=====  ======  ============  =======  =======  ====================  =======  =======  ====================

The run 9 row is the structure of section 6 (its taps column after the
repair stage). At the tree stage, before any tap, the latest register read
332.2 ps with one SLVT level and 327.8 ps with two, against 348.2 ps for
run 9's structure, and the root mux output 96.4 ps against 109.9 ps. The
skew stayed at 50 ps there, so the two SLVT levels keep the balance of the
tree builder.

With one tap buffer beside the driver the tree no longer carries the tap
wires, so the register mean no longer rises with the taps (303.8 against
303.9 ps in trial E), but the buffer then drives the 25 fF clock pin of
the macro over the whole wire. That delay grows by about 0.8 ps per um on
the placement estimate and falls at global route, where the wire lies on
the upper layers, so the history_read and trace_buffer groups moved 17 to
30 ps earlier from the tap stage to global route (trials D and E). With a
second buffer beside the pin, the long wire carries only that buffer's
input. The estimate of the search then missed by a near-constant 24 to
33 ps at any distance from 23 to 130 um, and global route moved the groups
by 4 to 7 ps only (trial F).

Trial F is the structure of release 1.1. At global route it reads 348.1 ps
latest, 318.0 ps mean and 57.5 ps skew, setup and hold slack of +72.3 and
+7.8 ps, and 1,483 and 191 hold buffers from the repair and the global
route (run 9: 1,606 and 105, with the global-route repair stopped on the
apb_clk outputs). The split of its latest register's path against the
budget is in the Ammolite-DTE Design Plan, section 8. Run 9 fell by 32 ps
from global route to the extracted layout, so about 316 ps is expected
after routing. The search's constant was set from 40 to 68 ps after trial
F, from the misses above, and was not run again before the release run.

Trial F was then routed in full from its global-route database (8 threads,
0 markers), filled and extracted, without the ECO stage. The own clock check
read 326.1 ps latest, 298.2 ps mean and 52.8 ps skew at SS, and group errors
of +3.3, +2.8 and +3.5 ps. ``signoff run --only routing,drc,lvs,clocks`` on
that layout passed all four, drc on the 62 windows that it draws. The first fill of
that layout stopped with DPL-0050 (no SLVT fillers), which is why the fill
stage now lists the SLVT fillers too.
The clock gates and the lower tree levels stay in LVT, because the latest
register is expected well under the limit without them and run 7's skew
growth with a whole SLVT tree was not traced.

Run 11, the release run of this structure with the search constant of
68 ps, read 327.8 ps at the tree stage and 347.1 ps at global route, and
322.4 ps latest, 296.8 ps mean and 50.8 ps skew at SS on its extracted
final layout, with group errors of +3.9, +3.1 and +2.5 ps (``run11.rst``).
