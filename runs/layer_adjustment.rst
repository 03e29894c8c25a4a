Run 5: Global-Route Layer Adjustment
====================================

Run 5 is the first run built from the RTL at freeze, from synthesis on, with
the tree of run 4 (no gate split). It tested the fix named in the route
record of run 4, a larger global-route layer adjustment on M2 and M3.

1 Change
--------

Run 4 routed globally with an adjustment of 0.25 on every layer. Run 5 sets
0.55 on M2, 0.40 on M3 and 0.15 on M4 to M7, in the global-route stage only,
so that placement is unchanged. The congestion reports are compared below::

  run 4   M2   594595   277165   46.61%      run 5   M2   329739   187497   56.86%
          M3   845263   348273   41.20%              M3   647126   304865   47.11%
          M4   647725   137802   21.27%              M4   722403   212866   29.47%
          M5   657725    44613    6.78%              M5   737511    81318   11.03%

The M2 demand fell by about a third and moved to M4 and M5, with no
overflow. The longer routes cost timing on global-route parasitics, so a
repair on those parasitics was added to the stage, with incremental routing
of the nets that it touches.

==============================  ==========  ===========================
Figure                          Run 4       Run 5
==============================  ==========  ===========================
setup WNS, SS, before repair    +16.2 ps    -14.0 ps (TNS -116.7 ps)
hold WNS, FF, before repair     +0.3 ps     -1.0 ps
setup / hold after repair       n/a         +29.2 / +5.1 ps
buffers added by the repair     n/a         4 setup, 3 hold
total wirelength                610,438 um  604,482 um
==============================  ==========  ===========================

2 Detailed route
----------------

The first pass of run 5 reached 70% after 31 minutes with 8,216 markers
(19.9 GB), against 69 minutes and about 21,000 markers for the whole first
pass of run 4. The route was stopped there, so that the detailed router's
memory could serve run 6, which adds the gate split to the same flow and
gives a better tree. No DRC count, routed timing or GDS exists for run 5.
