Run 16: Release 1.1 Rebuilt for the Late Insertion Measure
==========================================================

Run 16 rebuilds release 1.1's layout so that the mc_clk insertion delay can
be judged on the late arrival with the constraints' derates. It is one
``make gds THREADS=12`` in a clean clone of commit 7dc2d27 with an empty
build folder, started at 11:36 UTC. The make was stopped three times in
its detailed route, from 12:03 on, to keep it from running beside the
detailed routes of runs 14 and 15 in the machine's 47 GB, and started again
each time in the same folder. The last route, from the same global-route
database, completed, and the layout was done at 14:29.

1 Result
--------

The final stage gave run 11's figures (setup +89.1 ps, hold +5.9 ps), and
the clock check as committed in 4ce8d6d, run on the final layout from the
project's checkout, gave run 11's register arrivals exactly. The late
arrival of its latest register misses the specification's limit.

=============================  ============================  ========
Check                          Result                        Verdict
=============================  ============================  ========
mc_clk insertion, late at SS   352.0 ps, limit 350 ps        fail
latest midway, mean            322.4 ps, 296.8 ps            \-
skew, mc_clk                   50.8 / 41.3 ps (SS / FF)      pass
offset groups                  -96.1, -56.9, -77.5 ps        pass
=============================  ============================  ========

Release 1.1 was signed off with the insertion delay judged midway between
early and late arrival (322.4 ps). Judged late, it is 2.0 ps over, as run
14 was with the same two SLVT levels (351.9 ps), so release 1.1 is no longer
signed off and the miss stands in ``signoff/pending``. Release 1.2 takes
four levels to SLVT and meets the limit (``run15.rst``). Neither the sign-off
run nor the other own checks were run on run 16.
