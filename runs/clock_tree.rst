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
