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
