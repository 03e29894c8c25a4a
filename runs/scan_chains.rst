Scan Chain Order
================

The 13,639 SDFH flops of the depth-4 netlist are stitched into 16 chains by
``flow/scan_stitch.tcl``: 14 chains of about 950 flops in mc_clk, one of 274
in trc_clk and one of 77 in apb_clk. Each of the 15 synchronizers is stitched
as a pair, first stage then second stage, so that no chain ends on a first
stage. The chain report is written to ``reports/scan_chains.txt`` of the build
folder.

1 First order, by location only
-------------------------------

The first stitch walked each chain's strip in horizontal bands and ignored
the clock structure. After the tree was built, the functional hold repair
reported the following::

  [INFO RSZ-0046] Found 11983 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -83.426 | -88115.695 | u_subchannel1.u_rank_timing.g_stamp[44].time_q[5]$_DFF_P_/SI

OpenSTA times the QN to SI links in functional mode as well, since the
Liberty conditions on SE do not disable the checks. Neighbours by location
sit on different branches of the tree (a free register next to a gated one,
or two different gates), and the tree places up to 100 ps between them at
SS with little common path, so nearly every link missed hold. Repairing them
would have taken several thousand buffers, against the specification's 8%
of standard-cell area. The run was stopped.

2 Order by clock branch
-----------------------

The stitch now keeps the flops of one clock gate, or of the free tree,
together within each strip. The branches follow each other by the
serpentine order of their centroids, and each branch is walked in bands.
Only the links between branches cross the tree.

The two orders are compared below at the same 15 ps hold margin (runs 2 and
3 of ``runs.rst``). The worst hold endpoint of run 3 is a command port
register, no longer a scan link.

===================================  ===============  ================
Figure                               By location      By clock branch
===================================  ===============  ================
endpoints under the 15 ps margin     11,983           7,187
worst hold slack before repair       -83.4 ps         -84.0 ps
===================================  ===============  ================

Of the 7,187 endpoints of run 3, 5,690 were SI pins, but only 185 of them had
negative slack. Most links sat between 0 and 15 ps, so the margin was cut to
8 ps in run 4, which left 1,869 endpoints and took 2,690 hold buffers (1.8%
of the standard-cell area).

3 Shift simulation
------------------

``scripts/netlist_sim.sh scan`` flushes a pseudo-random pattern through all
16 chains of a netlist in Icarus and compares each scan_out with its
scan_in delayed by the chain length, inverted for odd lengths because every
SDFH passes on QN. On the stitched netlist of run 2 it reported::

  PASS scan_flush: 16 chains, longest 954, 1154 shift cycles

With the input buffer of chain 3 tied low (``tests/cases/scan/broken_chain.sed``)
it failed as it must::

  chain 3 cycle 948: scan_out 0, expected 1
  FAIL scan_flush: 108 mismatches

The chains of run 4, ordered by clock branch, passed the same flush on their
stitched netlist. These runs used netlists from before the tree, and the run
on the final netlist is part of ``make signoff``.
