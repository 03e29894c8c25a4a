Run 6: Detailed Route
=====================

Run 6 is run 5 with the gate split in the tree stage. It reached global
route with no overflow, setup +31.9 ps and hold +5.1 ps, and its detailed
route was started at 8 threads from ``6_1_grt.odb``.

1 Full route
------------

Pin access took 6 minutes, and the first pass took 68.7 minutes (peak 24.2
GB) and ended with 20,922 markers, listed below::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    253      0    148      0      6      0
  EOL                  0    858      0    124      0     86      0      5      0      1
  Metal Spacing       84    516      0   1261      0    484      0     78      0      4
  Recheck             13   4240      0   2538      0    643      0     69      0      0
  Short                0   1286     47    346     12    375     18    109      1      5
  eolKeepOut           0   6225      0    499      0    546      0     39      0      3

The M2 markers fell from about 16,000 in run 4 to 13,100 with the larger
layer adjustment (``layer_adjustment.rst``), and M3 and M4 took more, so
the total stayed near 21,000. The second pass reached 10% in 13 minutes.
The first three passes of the router rip up every net, so the route would
have needed about three more hours at 8 threads, past the end of the
working session. It was stopped in the second pass.

2 Draft route
-------------

To reach GDS and a whole sign-off run, the route was run again from the same
database with ``ROUTE_ITERATIONS=1``. The router counts its passes from 0, so
this stops it after its second pass, not its first as intended. The first
pass ended again with 20,922 markers after 70 minutes, and the second pass
reached 10% after 9.6 minutes (23.2 GB), so it needs about 95 minutes. The
draft was stopped at 20% of its second pass, and the route was started a
third time with ``ROUTE_ITERATIONS=0`` (the first pass alone) at 12 threads,
with nothing else running, which reached 20% of the first pass in 3.3
minutes against 5.4 at 8 threads. The DRC figures of that layout are those
of a draft, and its routed timing stands on wiring that the later passes
will move.

3 Next step
-----------

The full route needs about four hours of a session at 8 threads. It should
start from ``6_1_grt.odb`` at the start of a session, with nothing else in
the router's memory (24 GB). The markers lie mainly on M2 and M3 beside the
cell pins, so the congestion map and the marker report of the draft are to
be read for their places before the next change.
