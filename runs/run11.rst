Run 11: Release 1.1, One Uninterrupted Build
============================================

Run 11 was built by ``make signoff THREADS=12 RUN_NAME="run 11"
SIGNOFF_ARGS=--record`` in a clean clone of commit d69afca with an empty
build folder, as one make process, not restarted. It built synthesis to
GDS, ran the whole sign-off with ``--record``, the own checks and their bad
cases. It differs from run 10 only in the ECO stage, which now leaves every
net with a wire on M1 or M2 beside a changed cell movable, whatever its
length (``eco.rst``, section 10). Its layout after the tree and after the
detailed route is drawn in ``run11_placed.png`` and ``run11_routed.png``.

1 Stages
--------

The stage times at 12 threads are listed below beside run 10's.

================  =========  ==========================
Stage             Run 10     Run 11
================  =========  ==========================
1_synth           138 s      159 s
2_floorplan       17 s       21 s
3_pdn             90 s       101 s
4_1_global_place  520 s      430 s
4_place           137 s      149 s
4_2_scan          106 s      111 s
5_1_cts           117 s      161 s
5_cts             449 s      465 s
6_1_grt           359 s      316 s
6_2_route         3,135 s    4,041 s
6_2_eco_1         failed     94 + 1,396 s
6_2_eco           n/a        50 + 128 s
6_3_fill          n/a        30 s
6_final           n/a        200 s
6_gds             n/a        27 s
================  =========  ==========================

The make process ran from 14:47 to 17:43 UTC (2 h 56 min) and peaked at
26.9 GB, in the detailed route. It reached the GDS at 16:58, the sign-off
run took 20 minutes, and the own checks and their bad cases the remaining
25.

For its first 35 minutes run 11 shared the machine's 15 cores with the
trial of the ECO rule on a copy of run 10's routed layout (12 threads), and
its detailed route with that trial's sign-off run, so its stage times are
longer than an idle machine gives. The results do not depend on the load:
every stage up to the detailed route gave the same result as run 10, whose
clock reports (``5_1_cts``, ``5_cts_taps``, ``5_cts``, ``6_1_grt``) and
slack reports of the tree stage and global route it repeated byte for byte,
and the route's seven passes left the same markers (17,230, 2,007, 1,074,
18, 1, 1 and 0). The tree and global route are therefore described in
``run10.rst``, section 2.

2 ECO
-----

The first round found the routed layout at setup +89.1 ps and func hold
-1.2 ps at FF, with no pin over its slew or capacitance limit, and made the
same repair as run 10's: 201 new hold buffers, one of them the stage's own
on the scan link into ``resync`` (+15.7 ps estimated). With the new rule
473 nets beside the changed cells stayed movable, against 404 in run 10,
and the route ended clean::

  201 cells new, resized or moved, 399 nets to route again (399 without a wire)
  67533 untouched nets held as fixed shapes (1387997 boxes), 473 beside changed cells left movable
  detailed route: 898 s, 0 markers
  399 touched nets routed, 473 movable nets beside them, of which 6 changed
  561103 guides of the held nets created again, 0 left out
  after: slew 0 capacitance 0 hold_ps 5.9

The route peaked at 22.1 GB. The extracted func hold of +5.9 ps at FF
meets the 5 ps margin in one round, so the second round found nothing to
repair and passed the database through unchanged.

3 Sign-off
----------

The sign-off run with ``--record`` ended::

  SIGNOFF PASS ammolite_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 17 figures to ``runs/signoff.csv``. With the insertion-delay row
taken off the pending list, ``signoff run signoff/ammolite_dte.toml
--release`` on the same build folder ended SIGNOFF PASS with 29 checks
passed, the record of those figures among them (``release.rst``, section
1.2). The figures are listed below beside run 9's (release 1.0).

===============================  ===================  ===================
Figure                           Run 9                Run 11
===============================  ===================  ===================
setup WNS, func, SS              +90.1 ps             +89.1 ps
hold WNS, func, FF               +5.0 ps              +5.9 ps
hold WNS, shift, FF              +5.0 ps              +6.1 ps
output hold, func, FF            +39.6 ps             +39.6 ps
output hold, shift, FF           +30.8 ps             +8.6 ps
worst slew                       0.292 ns (FF)        0.278 ns (FF)
placed cells                     68,393               68,134
cell area                        10,626.5 um2         10,609.8 um2
routed utilization               53.2%                53.2%
wire length                      476,173 um           475,907 um
router markers, DRC markers      0, 0                 0, 0
static IR drop                   0.81%                0.81% (5.1 mV)
power, SS, workload              48.5 mW              48.6 mW
===============================  ===================  ===================

4 Own checks
------------

The own checks of ``make signoff`` gave the results below on run 11.

=======================  ==============================================  ========
Check                    Result                                          Verdict
=======================  ==============================================  ========
mc_clk insertion         322.4 ps latest, 296.8 ps mean, limit 350 ps    pass
skew                     mc_clk 50.8 / 41.3 ps, trc_clk 18.7 / 15.4 ps,  pass
                         apb_clk 7.1 / 8.0 ps (SS / FF), limit 80 ps
offset groups            -96.1, -56.9, -77.5 ps against -100, -60,       pass
                         -80 ps (SS), limit 20 ps
SLVT share               8 of 68,134 cells (0.0%), limit 28%             pass
hold buffers             1.30% (1,897 buffers, 138.3 of 10,609.8 um2)    pass
outline                  210.816 x 131.760 um, aspect 1.600              pass
utilization              49.36% at the floorplan (window 49.2 to         pass
                         50.8%), 53.2% routed
scan flush               16 chains, longest 956, 1,156 shift cycles      pass
four-state control       control outputs known in 400 samples            pass
scan-flop function       every SDFH cell takes SI alone while SE is 1    pass
=======================  ==============================================  ========

The hold-buffer count of the make's check took only the resizer's
``hold`` instances and missed the ECO's own buffer, which the final stage
renames ``eco_hold11533_buffer``. The check now counts both, and run again
on run 11's final layout it reads 1,898 buffers, 138.4 of 10,609.8 um2,
1.30%. Its new bad case ``eco_hold_buffers`` fails it, and passed the old
check.

Every bad case made its check fail on the line that it names
(``OWN-CHECKS-BAD PASS`` and ``CHECK-SCAN-FUNCTION-BAD PASS``, 13 cases
caught, none missed). The clock check wrote run 11's section into
``clock_offsets.rst``. The worst FF hold at the macro inputs (``make
macro-hold``) is +48.9 ps at the rclk inputs of the history macros, +13.9 ps
at their wclk inputs and +12.6 ps at the trace buffers (run 9: +47.3, +10.7
and +14.7 ps).

5 Output ports
--------------

The earlier clock moves the hold of the output ports. Their worst hold at
FF is split by port group below, on the final layouts of run 9 and run 11,
with the committed SDC of each mode and FF Liberty alone in each session
(``scripts/output_hold.tcl``). OpenSTA passes no edge through a clock gate
whose SE is held at 1, so in shift mode 128 of the 130 m_axis ports and 14
of the 16 scan outputs, which lie behind such gates, have no path there;
sign-off times them, and its worst output hold of each mode is given in
section 3.

==========  ======  ==========  ==========  ==========  ==========
Group       Ports   Run 9       Run 11      Run 9       Run 11
                    func        func        shift       shift
==========  ======  ==========  ==========  ==========  ==========
trig_out    4       +37.7 ps    +47.5 ps    +51.5 ps    +49.3 ps
m_axis      130     +43.6 ps    +44.3 ps    +64.9 ps    +70.5 ps
                                            (2 timed)   (2 timed)
apb_prdata  34      +124.2 ps   +92.4 ps    +40.6 ps    +15.2 ps
scan_out    16      +47.1 ps    +50.5 ps    +98.2 ps    +26.7 ps
                                            (2 timed)   (2 timed)
==========  ======  ==========  ==========  ==========  ==========

The apb_clk outputs lost most: their global-route hold repair now asks the
budget derived from the tree (61.2 ps over the committed func budget)
rather than 200 ps, so they carry fewer hold buffers, and sign-off's worst
shift output hold fell from +30.8 ps (``apb_prdata[11]``) to +8.6 ps
(``apb_prdata[8]``). Every group meets hold in both modes. These sessions
read up to 7 ps more slack than sign-off on the same port (``apb_prdata[8]``
in shift: +15.2 against +8.6 ps), so sign-off's figures are the ones judged.

6 Views
-------

The views were written by ``scripts/write_views.sh``, the script of ``make
views``, from run 11's build folder into a folder of their own, beside the
sign-off run, at three threads in 582 s: the GDS, the LEF abstract, Liberty
at SS and at FF each from a session of its own, the netlist, SPEF for each
corner and the SDC of both modes. Every view was written and none was
empty. The views are generated, not committed.

The timing models of that first writing held the constraints' BUFx4 on
every input in every arc. The views were written again from the same build
folder with the model sessions reading the constraints without
``set_driving_cell`` (four sessions, 439 s at four threads, beside a CI dry
run). The SDC files and the abstract were the same byte for byte; the
models' clock-to-output times fell by up to 22.1 ps at SS and 8.5 ps at FF
(Ammolite-DTE Integration Notes, section 8).

7 Open and unchecked
--------------------

- Hold at FF is met with a thin margin in both modes (+5.9 and +6.1 ps),
  as the ECO's 5 ps margin intends. Flat timing inside a parent may read a
  few ps worse.
- The shift output hold of the apb_clk outputs is down to +8.6 ps at FF
  (section 5).
- The sign-off run, the own checks and the views ran on a machine shared
  with other runs, so their times are not those of an idle machine.
