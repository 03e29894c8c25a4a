Run 4: Tree, Repair and Global Route
====================================

Run 4 is the first run of the depth-4 netlist to reach routing. Its chains
are ordered by clock branch, the macros hang on their scheduled taps, and
hold is repaired with an 8 ps margin.

1 Tree and repair
-----------------

The tree builder balanced the gated and free branches, and the macro taps
landed within 8 ps of every planned offset. Repair then reported the
following::

  [INFO RSZ-0046] Found 1869 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2690 hold buffers.
  worst slack max 30.8
  worst slack min 7.9

The 2,690 hold buffers take 196 um2, 1.8% of the standard-cell area
(``scripts/check_cells.tcl``), against the specification's 8%.

2 Global route
--------------

Global routing on M2 to M7, with the M7 bands of the parent as obstructions,
ended without overflow after one extra iteration::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              594595        277165           46.61%             0 /  0 /  0
  M3              845263        348273           41.20%             0 /  0 /  0
  M4              647725        137802           21.27%             0 /  0 /  0
  M5              657725         44613            6.78%             0 /  0 /  0
  M6              452295         24587            5.44%             0 /  0 /  0
  M7              253252           212            0.08%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 610438 um

Timing on global-route parasitics is listed below.

======================  ==========  ==========
Figure                  Tree        Global route
======================  ==========  ==========
setup WNS, SS           +30.8 ps    +16.2 ps
setup TNS, SS           0           0
hold WNS, FF            +7.9 ps     +0.3 ps
======================  ==========  ==========

The worst setup path runs from the packer's idle count to a packet register,
and it loses 117 ps to the tree, since the launch register sits on a late
gated branch and the capture register on an early one::

  599.8  599.8   clock network delay (propagated)
        ...
         1680.9   data arrival time
  482.9 1732.9   clock network delay (propagated)
   16.2   slack (MET)

3 Open points
-------------

The mc_clk tree misses the specification's insertion delay and skew, for the
reason given in ``clock_tree.rst``. The figures at SS are listed below.

==========================  ===========  ==============
Figure                      Tree         Global route
==========================  ===========  ==============
latest register arrival     568.0 ps     604.3 ps
mean register arrival       524.7 ps     546.3 ps
register skew               87.3 ps      110.8 ps
==========================  ===========  ==============

The tree figures are from before the macro taps and the repair. Skew at FF
is 70.9 ps at global route, and trc_clk and apb_clk stay within 13 ps. Hold has only
0.3 ps of margin at global route and is not repaired again after routing.

4 Detailed route, first pass
----------------------------

The detailed route of run 4 was started again from ``6_1_grt.odb`` at 8
threads. Its first pass took 69 minutes (peak 23.9 GB) and ended with about
21,000 markers, listed below by kind and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    223      0    137      0
  EOL                  0   1388      0    217      0     63      0      7
  Metal Spacing      107    581      0   1374      0    386      0     76
  Recheck             10   4318      0   2560      0    469      0     38
  Short                0   2358     95    560     14    234     22     50
  eolKeepOut           0   7806      0    805      0    339      0     30

M2 holds about 16,000 of the markers, mostly end-of-line keep-out, recheck and
shorts, and M3 most of the rest. Global routing had M2 at 46.6% and M3 at
41.2% of their capacity with no overflow, while M4 to M6 stayed at 5 to 21%,
so the global router's M2 and M3 capacity is far more than the detailed router
can use beside the cell pins. The next run should reserve more of M2 and M3 in
global routing (a larger layer adjustment there) so that long wires move to
M4 to M6, and judge the change at global route by the M2 usage before
starting a detailed route. The second pass had started when this record was
written; the route was not finished, so no DRC count, routed timing, GDS or
sign-off figures exist for run 4.
