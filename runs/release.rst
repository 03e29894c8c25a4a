Releases
========

The releases of Ammolite-DTE are listed below, the latest first. Each is
the layout of one run with the documents and records of the commit that
carries its record.

1 Release 1.2
-------------

Release 1.2 is the layout of run 15 (``run15.rst``), revision 2 of the
block (ID 0x44544502). It is **not signed off**. The whole sign-off run
passed and every own check passed except the floorplan utilization, and
the utilization check's step-down bad case is no longer caught on this
netlist. Both stand in ``signoff/pending``, so no ``--release`` run was
made.

1.1 Build
~~~~~~~~~

Run 14 built revision 2 by one ``make gds THREADS=12`` in a clean clone of
commit 6060fe3 with an empty build folder (``run14.rst``). Run 15 is one
``make signoff THREADS=12 RUN_NAME="run 15" SIGNOFF_ARGS=--record`` in a
clean clone of commit e79a992, in a copy of run 14's build folder, which
rebuilt the clock tree stage and every stage after it. The commits after
e79a992 change records, documents, ``signoff/pending`` and the recorded
figures, none of them an input of a stage. Run 17, one ``make signoff`` in
a clean clone of commit 7938daa with an empty build folder, rebuilt the
same final netlist, byte for byte, with the same figures and verdicts
(``run15.rst``, section 5).

1.2 Verdict
~~~~~~~~~~~

The sign-off run of the make ended::

  SIGNOFF PASS ammolite_dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote 17 figures to ``runs/signoff.csv``. The lock check had no lock
copies to compare in the clone, and the lock check of the project's
checkout passes (2 of 2).

1.3 Own checks
~~~~~~~~~~~~~~

The own checks gave mc_clk insertion 333.4 ps late at the latest register
(305.4 ps midway, 279.4 ps mean) against 350 ps, skew 53.7 / 47.0 ps (SS /
FF), offsets within 15.5, 3.4 and 0.6 ps of their plans, SLVT 26 of 65,780
cells, hold buffers 1.38%, outline 210.816 x 131.760 um, scan flush of 16
chains in 1,156 shift cycles, four-state control and the scan-flop
function. The utilization at the floorplan is 48.38%, under the window of
49.2 to 50.8%. 16 bad cases were caught and floorplan_step_down was
missed. The worst FF hold at the macro inputs is +58.1, +16.7 and +10.8 ps
(rclk, wclk, trace buffers).

1.4 Views
~~~~~~~~~

``make views THREADS=4`` wrote the hand-off views of run 15, whose figures
are in the Ammolite-DTE Integration Notes, section 11.

2 Release 1.1
-------------

Release 1.1 is the layout of run 11 (``run11.rst``). It was signed off:
the whole sign-off run passed, every own check passed and every bad case of
the own checks was caught, and the release run of the signoff command
passed with nothing pending. The insertion delay is now judged late, and
release 1.1 misses it (section 2.8).

2.1 Build
~~~~~~~~~

The layout was built by one ``make signoff THREADS=12 RUN_NAME="run 11"
SIGNOFF_ARGS=--record`` in a clean clone of commit d69afca with an empty
build folder, as one make process, not restarted, from synthesis to GDS,
the sign-off run, the own checks and their bad cases (14:47 to 17:43 UTC).
The commits after d69afca change records, documents, the recorded
figures, the pending list, three report scripts (``output_hold.tcl``,
``boundary_trace.tcl`` and ``lib_figures.py`` under ``scripts/``) and the
cell check's count of hold buffers with a new bad case (section 2.5). None
of them is an input of a stage.

2.2 Verdict
~~~~~~~~~~~

The sign-off run of the make ended::

  SIGNOFF PASS ammolite_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 17 figures to ``runs/signoff.csv``. The insertion-delay row, the
last one of ``signoff/pending``, was then removed with the file, and
``signoff run signoff/ammolite_dte.toml --release`` was run on the same
build folder at the commit that removed it::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS ammolite_dte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,325 s and compared the run's figures with ``runs/signoff.csv``
(record, 19 items), which the recording run leaves out. Its other checks
gave the same results as the recording run.

2.3 Own checks
~~~~~~~~~~~~~~

The own checks passed as listed in ``run11.rst``, section 4: mc_clk
insertion 322.4 ps latest and 296.8 ps mean against 350 ps, skew 50.8 /
41.3 ps (SS / FF), SLVT 8 of 68,134 cells, hold buffers 1.30% (1,897
buffers counted by the make's check, 1,898 by the corrected one), outline 210.816 x 131.760 um,
utilization 49.36% at the floorplan and 53.2% routed, scan flush of 16
chains in 1,156 shift cycles, four-state control and the scan-flop
function. 13 bad cases were caught and none was missed. The worst FF hold
at the macro inputs is +48.9, +13.9 and +12.6 ps (rclk, wclk, trace
buffers).

2.4 Offsets
~~~~~~~~~~~

Every offset group is within 20 ps of its plan at SS on the extracted final
layout, with errors of +3.9, +3.1 and +2.5 ps (release 1.0: +16.2, +6.1 and
+17.7 ps). The reconciliation is in ``clock_offsets.rst``, section 3,
written by ``scripts/check_clocks.tcl`` from run 11, and the errors at the
tap stage and at global route are in its section 2.

2.5 Hold buffers
~~~~~~~~~~~~~~~~

The hold buffers take 1.30% of the standard-cell area, against 1.49% in
release 1.0. The tree's repair stage added 1,478, global route 219 and the
ECO 201 (200 by the resizer and one of its own). The make's cell check
counted 1,897 of them (138.3 um2), because it missed the ECO's own buffer.
The check now counts it, and on the same layout reads 1,898 buffers, 138.4
of 10,609.8 um2 (``run11.rst``, section 4).

2.6 Views
~~~~~~~~~

``scripts/write_views.sh``, the script of ``make views``, wrote every view
of run 11 in 582 s at three threads: the GDS, the LEF abstract with the
four M7 bands open, Liberty at SS and at FF each from a session of its own,
the netlist, SPEF for each corner and the SDC of both modes with the offset
table. The views are generated, not committed. The Ammolite-DTE Integration
Notes give their figures.

Those first timing models still held the BUFx4 that the constraints put on
every input, because OpenSTA counts a port's driving cell into every arc
of ``write_timing_model`` and the ideal input edge that the model sessions
set does not take it away. Their clock-to-output times were up to 22.1 ps
too long at SS (8.5 ps at FF), which hides hold misses in a parent, and
their input setup times up to 14 ps too short. The model sessions now read
the constraints without ``set_driving_cell``, and run 11's views were
written again from the same final database, in 439 s at four threads: the
SDC files and the abstract came out the same, byte for byte, and the
figures of both timing models are those of the Integration Notes, section
11, with the old and new figures in section 8. Release 1.1's views are the
ones written this second time.

2.7 Stage times
~~~~~~~~~~~~~~~

The stages to GDS took 2 h 11 min at 12 threads, the sign-off run 20
minutes and the own checks 25, on a machine that the first 35 minutes shared
with a trial of the ECO stage and the detailed route with that trial's
sign-off run. The time of each stage is listed in ``run11.rst``, section 1.

2.8 Open
~~~~~~~~

- Judged on the late arrival with the derates, the mc_clk insertion delay
  of release 1.1's layout is 352.0 ps, 2.0 ps over the specification's
  350 ps (``run16.rst``), so release 1.1 is no longer signed off. The miss
  stands in ``signoff/pending``.
- Hold at FF is met by +5.9 ps (func) and +6.1 ps (shift), and the shift
  output hold of the apb_clk outputs by +8.6 ps (``run11.rst``, section 5).
- Flat timing of the block inside a parent may read hold a few ps worse
  than the block alone, and the FF hold margins above are of that size.

3 Release 1.0
-------------

Release 1.0 of Ammolite-DTE is the layout of run 9 with the documents and
records of the commit that carries this file. The block is not signed off:
the whole ``signoff run`` passes, and one of the project's own checks, the
mc_clk insertion delay, fails by 4.2 ps.

3.1 Build
~~~~~~~~~

The layout was built by ``make signoff THREADS=12 RUN_NAME="run 9"
SIGNOFF_ARGS=--record`` in a clean clone of the repository with an empty
build folder. Synthesis to the detailed route ran at commit 993f14e. The ECO
stage was then changed twice and the make run restarted from it, at 9a50300
for the layout of the release (``run9.rst``, section 4). Between those
commits no input of a stage before the ECO changed. The commits after
9a50300 change records, documents and the pending row only.

3.2 Verdict
~~~~~~~~~~~

The sign-off run ended::

  SIGNOFF PASS ammolite_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/ammolite_dte.toml --release`` was not run, because
the insertion delay stands open in ``signoff/pending``.

3.3 Own checks
~~~~~~~~~~~~~~

The own checks of ``make signoff`` gave the results below on run 9.

=======================  ==============================================  ========
Check                    Result                                          Verdict
=======================  ==============================================  ========
mc_clk insertion         354.2 ps latest, 328.8 ps mean, limit 350 ps    fail
skew                     mc_clk 49.7 / 41.7 ps, trc_clk 18.2 / 14.9 ps,  pass
                         apb_clk 7.3 / 8.2 ps (SS / FF), limit 80 ps
offset groups            -83.8, -53.9, -62.3 ps against -100, -60,       pass
                         -80 ps (SS), limit 20 ps
SLVT share               0 of 68,393 cells                               pass
hold buffers             1.49% (2,165 buffers, 157.8 of 10,626.5 um2)    pass
outline, utilization     210.816 x 131.760 um, 1.6:1, 53.2%              pass
scan flush               16 chains, longest 956, 1,156 shift cycles      pass
four-state control       control outputs known in 400 samples            pass
scan-flop function       every SDFH cell takes SI alone while SE is 1    pass
=======================  ==============================================  ========

Every bad case of the own checks made its check fail on the line that it
names (``OWN-CHECKS-BAD PASS`` and ``CHECK-SCAN-FUNCTION-BAD PASS``): late_leaf,
offset_off_plan, early_trace_buffer and record_without_section for the clock
check, slvt_swap, hold_buffers and square_die for the cell check,
broken_chain (108 mismatches) for the scan flush, open_pready for the
four-state run and d_leaks for the scan-flop function.

The worst FF hold at the macro inputs of each offset group (``make
macro-hold``) is +47.3 ps at the rclk inputs of the history macros, +10.7 ps
at their wclk inputs (the 128 tied wmask pins carry no hold path) and
+14.7 ps at the trace buffers. Run 8 read +80.8, +16.2 and +7.2 ps.

3.4 Offset reconciliation
~~~~~~~~~~~~~~~~~~~~~~~~~

The offsets of the SDC table against their achieved arrivals are in
``clock_offsets.rst``, section 3, written by ``scripts/check_clocks.tcl``
from run 9. Every group is within 20 ps of its plan at SS (errors +16.2,
+6.1 and +17.7 ps). The table was not revised since it was set.

3.5 Views
~~~~~~~~~

``make views`` on run 9 wrote the GDS, the LEF abstract with the four M7
bands open, Liberty at SS and at FF each from a session of its own, the
netlist, SPEF for each corner and the SDC of both modes with the offset
table, in 674 s at four threads. The views are generated, not committed.
The Ammolite-DTE Integration Notes give their figures and say which rest on
the macros' typical-only view.

3.6 Open
~~~~~~~~

- mc_clk insertion delay, 354.2 ps against 350 ps (``signoff/pending``).
- The flow-only hold budget of the apb_clk outputs over-asks with the tree
  of run 9 (``run9.rst``, section 7). It is derived from the tree since.

3.7 Candidate for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 10 was built for release 1.1 by one ``make signoff THREADS=12
RUN_NAME="run 10" SIGNOFF_ARGS=--record`` from a clean clone of commit
951ff6d with an empty build folder. It routed to 0 markers, and its ECO's
first round then left one M2 short, so the make stopped in the ECO stage
and no release 1.1 was recorded (``run10.rst``). Release 1.0 stays the
release. Run 11, built the same way from commit d69afca, became release 1.1
(section 1).
