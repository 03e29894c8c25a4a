Ammolite-DTE Integration Notes
==============================

Ammolite-DTE is delivered as one hard block, ``ammolite_dte``, for the
memory-subsystem debug partition, with one instance beside the memory
controller of each DDR5 channel. It takes the controller's decoded commands
on its west edge, sends triggers and the trace stream from its east edge, and
is programmed over APB on its north edge. This document gives what the parent
needs to place, connect, clock, power and time the block. What is seen at the
ports is specified in the Ammolite-DTE Interface Specification, and the
structure behind them in the Ammolite-DTE Design Plan.

The current layout is run 15, release 1.2, which carries revision 2 of the
block. It passed the whole sign-off and every own check but the floorplan
utilization, so it is not signed off (section 10). Its views are written
from run 15. The figures that change from run to run are kept in the tables
of sections 10 and 11, which name the run that made them.

1 Block
-------

The block is one flat level that contains six SRAM macros. Its outline and
layers are listed below.

=====================  ===============================================================
Item                   Value
=====================  ===============================================================
outline                210.816 x 131.760 um (27,777 um2), origin at the lower left corner
core                   206.496 x 127.440 um, 2.16 um inside the outline on every side
orientation            as drawn, with the command ports facing west to the controller
signal layers          M1 to M7
supply pins            VDD and VSS on M7 straps (section 6)
free for the parent    four M7 bands, a third of the M7 tracks (section 7), and all of
                       M8 and M9
macros                 2 fakeregfile_64x64, 4 fakeram_256x64
=====================  ===============================================================

Neither macro type has a layout in the ASAP7 kit. The GDS therefore holds
them as empty cells under their own names, and the block's DRC and LVS treat
them as black boxes. The parent's merge must supply their layouts.

Two revisions of the block are defined. Each has a layout of its own with
the same outline, pins, supply straps and M7 bands, and they differ in rule
12 (tREFI), in two rules of the trace and in the ID register, as listed
below. Software tells them apart by the ID register.

========  =======  ============  ====================================================================
Release   Layout   ID            Rule 12
========  =======  ============  ====================================================================
1.1       run 11   0x44544501    REFab only, against the last REFab of the rank, within 2^14 cycles
1.2       run 15   0x44544502    every bank index, REFab and REFsb, up to the stamp validity bound
========  =======  ============  ====================================================================

With revision 2 a parent or its software sees the following differences
(Ammolite-DTE Interface Specification, section 3.2). A REFsb can now set bit
12 of an error record and fire trigger definition 0, where revision 1 never
flagged a REFsb. A REFab after a run of REFsb that kept every index within
T_REFI_MAX is no longer flagged, and a gap of 2^14 cycles or more up to the
validity bound is now flagged. The error, record and command counts follow
from these records as before. A decoder of the trace also sees two changes
(sections 2.3 and 4.6 there). A SYNC with reason loss or flush into which a
waiting policy SYNC merges carries the time of the first command handled
after the resynchronization, and counts every record dropped before it. A filtered REFsb no longer moves the expected REFsb index, which the
decoder therefore rebuilds from the trace alone. Pins, pin positions and
register addresses are unchanged, so a parent built for release 1.1 takes
release 1.2 without a change to its netlist or constraints, but its timing
is that of release 1.2's views (section 11).

2 Pins
------

2.1 Placement
~~~~~~~~~~~~~

The pins are placed by the floorplan on three edges, and none lies on the
south edge. Pins on the west and east edges are on M4 with shapes of 0.084 x
0.024 um, and pins on the north edge are on M5 with shapes of 0.024 x 0.084
um. A position is the centre of the pin in um from the lower left corner of
the outline, as y on the west and east edges and as x on the north edge. A
bus is given as the span of its bits, which are not in bit order along the
edge, and the LEF abstract gives each bit. The 337 signal pins of runs 11 and 15 are
listed below. The table is printed from the final database by
``scripts/pin_table.tcl``, which also checks that every signal pin has
exactly one shape and lies on an edge. A run that keeps the floorplan keeps
these positions.

========================  ======  ======  ======  =====  ====================
Port                      Dir     Edge    Layer   Pins   Position
========================  ======  ======  ======  =====  ====================
cmd0_bank[1:0]            input   west    M4      2      59.052 to 61.068
cmd0_bg[2:0]              input   west    M4      3      59.724 to 62.508
cmd0_col[10:0]            input   west    M4      11     59.340 to 62.604
cmd0_op[3:0]              input   west    M4      4      59.148 to 61.836
cmd0_rank                 input   west    M4      1      60.300
cmd0_row[17:0]            input   west    M4      18     59.244 to 62.796
cmd0_valid                input   west    M4      1      60.972
cmd1_bank[1:0]            input   west    M4      2      68.940 to 69.036
cmd1_bg[2:0]              input   west    M4      3      69.132 to 72.684
cmd1_col[10:0]            input   west    M4      11     69.324 to 70.284
cmd1_op[3:0]              input   west    M4      4      70.380 to 70.668
cmd1_rank                 input   west    M4      1      70.764
cmd1_row[17:0]            input   west    M4      18     70.860 to 72.492
cmd1_valid                input   west    M4      1      72.588
mc_clk                    input   west    M4      1      65.964
mc_rst_n                  input   west    M4      1      65.868
apb_clk                   input   north   M5      1      108.876
apb_paddr[11:0]           input   north   M5      12     102.636 to 106.188
apb_penable               input   north   M5      1      103.404
apb_prdata[31:0]          output  north   M5      32     101.964 to 108.108
apb_pready                output  north   M5      1      103.980
apb_psel                  input   north   M5      1      102.924
apb_pslverr               output  north   M5      1      108.204
apb_pwdata[31:0]          input   north   M5      32     102.828 to 147.564
apb_pwrite                input   north   M5      1      106.476
apb_rst_n                 input   north   M5      1      102.252
scan_clk                  input   north   M5      1      106.572
scan_en                   input   north   M5      1      102.732
scan_in[15:0]             input   north   M5      16     144.876 to 146.316
scan_mode                 input   north   M5      1      107.628
scan_out[15:0]            output  north   M5      16     137.004 to 138.444
m_axis_tdata[127:0]       output  east    M4      128    62.700 to 75.756
m_axis_tlast              output  east    M4      1      64.140
m_axis_tready             input   east    M4      1      72.780
m_axis_tvalid             output  east    M4      1      67.308
trc_clk                   input   east    M4      1      65.964
trc_rst_n                 input   east    M4      1      65.868
trig_out[3:0]             output  east    M4      4      63.852 to 74.700
========================  ======  ======  ======  =====  ====================

The table is rebuilt with
``env PIN_DB=BUILD_DIR/6_final.odb openroad -no_init -exit scripts/pin_table.tcl``,
which prints the supply pins and the M7 bands of sections 6 and 7 as well.
With ``PIN_CASE=tests/cases/pins/pin_off_edge.tcl``, which moves scan_en 5 um
into the die, the script fails on that pin as it must.

2.2 Budgets
~~~~~~~~~~~

Every port budget counts from the mean arrival of the port's clock at the
block's registers, and not from the clock pin (section 3.2). The constraints
drive every input with BUFx4_ASAP7_75t_R and load every output with 10 fF.
A parent that drives an input more weakly, or loads an output more, must time
that port with the tables of the Liberty views (section 8). The functional
budgets are listed below, in ps.

========================================================  =====  =======  ===========  ============
Ports                                                     Edge   Clock    Input delay  Output delay
                                                                          max / min    max / min
========================================================  =====  =======  ===========  ============
cmd0_*, cmd1_*                                            west   mc_clk   500 / 0      \-
trig_out[3:0]                                             east   mc_clk   \-           625 / 0
m_axis_tready                                             east   trc_clk  900 / 0      \-
m_axis_tdata, m_axis_tvalid, m_axis_tlast                 east   trc_clk  \-           900 / 0
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata  north  apb_clk  5,000 / 0    \-
apb_prdata, apb_pready, apb_pslverr                       north  apb_clk  \-           5,000 / 0
scan_in[n]                                                north  chain n  100 / 0      \-
scan_out[n]                                               north  chain n  \-           100 / 0
========================================================  =====  =======  ===========  ============

The scan ports are static in functional mode. Their budgets of 100 ps only
keep the stitched links timed, each against the clock of its chain (chain 0
on apb_clk, chains 1 to 14 on mc_clk and chain 15 on trc_clk).

The resets and the mode pins carry no clock. Each reset is bounded inside the
block from its pin to its synchronizer and has no hold check, so the parent
may drive it from any clock. They are listed below.

=========  =====  ================================================================
Port       Edge   Constraint
=========  =====  ================================================================
mc_rst_n   west   at most 1,250 ps from the pin to its synchronizer, no hold check
trc_rst_n  east   at most 2,000 ps from the pin to its synchronizer, no hold check
apb_rst_n  north  at most 2,000 ps from the pin to its synchronizer, no hold check
scan_mode  north  held at 0 in functional mode and at 1 in shift, by case analysis
scan_en    north  held at 0 in functional mode and at 1 in shift, by case analysis
=========  =====  ================================================================

apb_pwdata[30:18] reach no register, since no register has a writable bit
there, and scan_en and scan_mode are held by case analysis, so these pins
have no timing arcs in the views.

In shift mode only scan_clk is defined. scan_in, scan_en and every
functional input have an input delay of 3,000 / 0 ps against it, and
scan_out and every functional output an output delay of 3,000 / 0 ps. The
parent holds the functional ports still while the chains shift.

3 Clocks
--------

3.1 Clock inputs
~~~~~~~~~~~~~~~~

The parent supplies the four clocks listed below. The three functional clocks
are asynchronous to each other, and each must run while its reset is
asserted. The block uses only the rising edge of each clock.

==========  =====  =================  ==============  ==============  =====================================
Clock       Edge   Period             Setup uncert.   Hold uncert.    Source in the parent
==========  =====  =================  ==============  ==============  =====================================
mc_clk      west   1.25 ns (800 MHz)  35 ps           10 ps           the channel's memory controller, the
                                                                      clock of its command outputs
trc_clk     east   2.0 ns (500 MHz)   60 ps           10 ps           the SoC trace fabric, the clock of
                                                                      the trace funnel's input
apb_clk     north  10 ns (100 MHz)    300 ps          10 ps           the debug bus
scan_clk    north  10 ns (100 MHz)    300 ps          10 ps           the test controller, for shift only
==========  =====  =================  ==============  ==============  =====================================

The uncertainties are the specification's and are spent inside the block, so
the clock at each pin must have no more jitter than they allow. The clock
pins' capacitance and tree latencies are in the Liberty views and in section
11.

3.2 Insertion delay and balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mc_clk passes a buffered trunk and the scan root mux, which take it to a
root near the centre of the die, and then a tree to about 13,300 registers,
most of them behind clock gates. Its insertion delay at SS is measured by the
project's own check, ``scripts/check_clocks.tcl`` (``make check-clocks``),
on the extracted layout, as the late arrival of the latest register with
the constraints' derates, and with the macro clock pins left out. The
specification limits it to 350 ps, scheduled offsets aside. Run 15 meets
that limit with 333.4 ps. Its latest register lies at 305.4 ps midway
between early and late arrival, the mean of the registers at 279.4 ps, and
the register arrivals of every clock are in section 11.

The port budgets count from the mean register arrival, so the parent
balances the block's clock pin as a sink whose insertion delay is that mean.
The controller's command registers and the receivers of trig_out then see
mc_clk at the same time as the block's registers do, and the budgets of
section 2.2 hold as written. The port registers themselves lie close to the
mean (section 11). trc_clk and apb_clk are balanced in the same way against
their own means.

The Liberty views give each clock pin min_clock_tree_path and
max_clock_tree_path arcs, for a parent tree that balances macro sinks from
Liberty. The first is the earliest arrival at any clock sink of the block,
which is the rclk pin of a history macro, and the second the latest arrival
at a register, both without the 5% derate of the constraints and from an
ideal edge at the pin (section 8). Neither is the mean. The register
arrivals of the own check, and so the mean, are taken with the constraints'
BUFx4 driving the clock pin, as the specification's insertion delay is;
from an ideal edge the mc_clk registers clock earlier by about what the
driver added to the views' clock tree paths, 20.4 to 22.1 ps at SS and 8.1
to 8.5 ps at FF on run 11's views (section 8). If the parent balances the pin against another delay, the block's
registers clock earlier or later than the parent assumes by the difference.
With a smaller delay, for example the specification's 350 ps, trig_out loses
that much of its 625 ps output budget, and the command inputs lose as much
hold margin. With a larger one, for example max_clock_tree_path, the command
inputs lose that much of their 500 ps input budget.

3.3 Scheduled offsets
~~~~~~~~~~~~~~~~~~~~~

Three groups of macro clock pins receive mc_clk earlier than the registers
by plan. The offsets give the history read cycle the macro's access time and
cover the hold times of the macro inputs. They are internal to the block and
need nothing from the parent, and they are listed below for reference, in ps
against the mean register arrival.

==============  ==============================  ======
Group           Endpoints                       Offset
==============  ==============================  ======
history_read    rclk of both history macros     -100
history_write   wclk of both history macros     -60
trace_buffer    clk of the four buffer macros   -80
==============  ==============================  ======

The offsets and their reasons stand in the functional constraints
(``constraints/func/skew.sdc``), and the handed-off functional SDC repeats
the table as comments at its end. Their limits are given in the Design Plan,
section 8, and the achieved offsets are in section 11.

4 Resets
--------

Each functional clock domain has an active-low reset input, which is
synchronized by two stages in its own domain. The resets may be asserted and
released at any time and in any order, each independently of the others, so
the parent needs no reset sequence. Each reset must be held low for at least
16 apb_clk cycles (160 ns) with every functional clock running. The length
is derived in the Design Plan, section 4.2. The resets are listed below,
where E is the first rising edge of the domain's clock at which the release
is sampled.

===========  =========  =====  ==========  ===========================================================
Reset        Domain     Edge   Minimum     First use after the release
===========  =========  =====  ==========  ===========================================================
mc_rst_n     mc_clk     west   160 ns      commands are taken from edge E + 2, with timestamp 0, and an
                                           APB access whose setup phase is sampled at the fourth
                                           rising edge of apb_clk after the release at the pin, or
                                           later, is served
trc_rst_n    trc_clk    east   160 ns      m_axis_tvalid can rise from edge E + 2, and the stream
                                           resumes with any SYNC that waited when the flush began,
                                           then a SYNC with reasons flush and loss
apb_rst_n    apb_clk    north  160 ns      accesses whose setup phase is sampled at E + 2 or later are
                                           served
===========  =========  =====  ==========  ===========================================================

While mc_rst_n is asserted, every APB access ends with PSLVERR and no
effect, so software must not expect a register to respond before the mc_clk
domain has left reset. What each reset clears, and what the other ports see
meanwhile, is given in the Resets section of the Interface Specification. The
scan flush of the final netlist ran with the three resets released and the
functional clocks held at 0.

5 Scan
------

Every flop is an SDFH scan cell, and the flops are stitched into 16 chains,
each within one clock domain. scan_mode selects scan_clk at the root of each
functional clock tree, so the chains shift on scan_clk through the functional
trees. scan_en selects the scan input of every flop and opens every clock
gate. The modes are listed below.

==========  =========  =======  ========================================
Mode        scan_mode  scan_en  Clocks defined
==========  =========  =======  ========================================
functional  0          0        mc_clk, trc_clk, apb_clk
shift       1          1        scan_clk at 100 MHz, through all trees
==========  =========  =======  ========================================

The chains are listed below, and their lengths are in section 11.

=======  ======================  ============================
Chain    Domain in function      Pins
=======  ======================  ============================
0        apb_clk                 scan_in[0], scan_out[0]
1 to 14  mc_clk                  scan_in[n], scan_out[n]
15       trc_clk                 scan_in[15], scan_out[15]
=======  ======================  ============================

Each SDFH passes its scan data on QN, so a chain of odd length returns its
pattern inverted. A pattern is loaded in as many shift cycles as the longest
chain has flops. ``make check-scan`` flushes a pattern through all 16 chains
of the final netlist and compares every scan_out with its scan_in.

Only shift is a mode of the constraints. Capture, with scan_mode at 1 and
scan_en at 0, is not timed. All three trees then carry scan_clk, and the
paths between them, which functional mode bounds as asynchronous crossings
without a hold check, would be captured on one clock. A capture pattern that
crosses domains therefore needs timing of its own.

6 Power
-------

The block has one supply pair, VDD and VSS, at 0.63 V at the SS corner.
Inside, the grid uses M1 and M2 follow-pins, M5 vertical and M6 horizontal
straps, and M7 vertical straps, which are the block's supply pins. The block
uses no M8 or M9, so the parent's M8 grid connects to the M7 pins from above.
The pins are listed below, as printed by ``scripts/pin_table.tcl``, with the
x of the left edge of the first and the last shape.

======  ======  =======  ========  ====================  ====================
Net     Layer   Shapes   Width     Left edges            y span
======  ======  =======  ========  ====================  ====================
VSS     M7      32       0.544     2.888 to 207.432      2.151 to 129.609
VDD     M7      30       0.544     3.976 to 204.168      2.151 to 129.609
======  ======  =======  ========  ====================  ====================

The straps of each net stand at a pitch of 4.352 um, VDD 1.088 um to the
right of VSS, and they stand only between the reserved M7 bands.

The specification allows a static IR drop of 2% per rail (12.6 mV at
0.63 V) from the supply to the cells. The drops of the parent's grid and of
the block's add, so the budget is shared between the two levels. Sign-off
measures the block's share from its M7 pins, taken as ideal supplies, at the
power of the sustained workload at SS. The parent's grid down to the M7 pins
keeps the rest of the 2% as its own share. Both shares and the block's power
are in section 11. The power, and the drop with it, is an estimate, because
the macros count only what their Liberty gives plus the specification's
2.5 mW for each fakeram_256x64 and 1.5 mW for each fakeregfile_64x64, and
the activity comes from a simulation without cell delays.

7 Reserved M7 Bands
-------------------

The parent keeps a third of the M7 tracks over the block for its
controller-to-PHY buses. The floorplan reserves them as four vertical bands,
each a twelfth of the block width and centred in a quarter of it, over the
full height. No M7 wire or pin of the block lies in a band. The bands are
listed below with the M7 tracks of the kit's grid that they hold, 1,098 of
the 3,294 over the block (33.3%).

==========  ==========  ========  ====================  ========
x from      x to        Width     y span                Tracks
==========  ==========  ========  ====================  ========
17.568      35.136      17.568    0.000 to 131.760      274
70.272      87.840      17.568    0.000 to 131.760      275
122.976     140.544     17.568    0.000 to 131.760      274
175.680     193.248     17.568    0.000 to 131.760      275
==========  ==========  ========  ====================  ========

The LEF abstract leaves the bands open, with no M7 obstruction inside them,
and obstructs M1 to M7 elsewhere. The bands are fixed by the floorplan and do
not change from run to run.

8 Views
-------

``make views`` writes the hand-off views of the routed block into
``BUILD_DIR/views``. It first rebuilds every stage of the flow whose inputs
have changed, up to the GDS, and then runs ``scripts/write_views.sh``. That
script copies the layout files and opens four OpenROAD sessions of
``flow/views.tcl``: two that write the constraints, SS in functional mode
(with the abstract) and SS in shift mode, and two that write the timing
models, SS and FF in functional mode. The views are listed below.

==========================  ===========================================  ===========================
File                        Content                                      Written by
==========================  ===========================================  ===========================
ammolite_dte.gds            layout with the kit's cells, macros as       the flow (``flow/gds.py``)
                            empty cells
ammolite_dte.lef            abstract: outline, pins, obstructions on     SS functional constraints
                            M1 to M7 with the four bands open            session
ammolite_dte_ss.lib         timing model at SS, 0.63 V, 100 C            SS model session
ammolite_dte_ff.lib         timing model at FF                           FF model session
ammolite_dte.v              netlist without tap and filler cells         the flow
ammolite_dte_ss.spef        extracted parasitics for SS                  the flow
ammolite_dte_ff.spef        extracted parasitics for FF                  the flow
ammolite_dte_func.sdc       functional constraints, offset table as      SS functional constraints
                            comments                                     session
ammolite_dte_shift.sdc      shift constraints                            SS shift constraints
                                                                         session
==========================  ===========================================  ===========================

Each timing model is written in a session of its own with its corner alone,
because with several corners loaded every model takes the slow
clock-to-output. The parent drives the ports itself, so the model sessions
read the constraints with their ``set_driving_cell`` left out and give
every input an ideal edge; the tables then give each arc for the parent's
own transition and load. OpenSTA counts a port's driving cell into every
arc of ``write_timing_model``, and ``set_input_transition`` does not take
it away. The models are written without the constraints' derates, which the
parent applies itself. The SDC files come from the constraints sessions,
which read the committed constraints whole, so they hold them as the layout
resolves them, drivers included. In them every port budget takes as its
reference the clock pin of the register whose arrival lies nearest the
mean, so leaving the drivers out of the model sessions moves no budget.

Until release 1.1's views were written again, the model sessions read the
drivers and set only the ideal edge, which left the BUFx4 of the
constraints in every arc. Run 11's views were then written a second time
from the same final database with the sessions above. The SDC files and
the abstract came out the same, byte for byte. At SS the clock-to-output
times fell by 22.0 to 22.1 ps on mc_clk, 9.0 ps on trc_clk and 11.4 to
11.5 ps on apb_clk, and the max_clock_tree_path arcs by 22.1, 9.0 and
11.5 ps (the min_clock_tree_path arcs by 20.4, 8.7 and 10.8 ps): the
driver's own delay, 18.8 ps on mc_clk in a timing report, and the slower
edge that it gave the first trunk buffer. At FF the clock-to-output times
fell by 8.5, 3.7 and 4.5 ps. The setup times of the inputs rose and their
hold times fell by the clock's share less that of the data input's own
driver (command inputs at SS: setup 50.7 to 64.6 ps, hold 194.1 to 179.7
ps). The first views gave a parent clock-to-output times up to 22 ps too
long, which hides hold misses at the parent, and input setup times up to
14 ps too short. Section 11 gives the figures of the views as written now.

The kit has one set of extraction rules, so both SPEF files hold the same
extraction, and the corners differ by their Liberty alone. Sign-off's own SS
and FF extractions of run 11 are the same as well.

``make views`` fails when a view is missing or empty. The views of an earlier
run are deleted before any is written, so that none can stand in for a view
that failed, and the LEF is looked for after it is written, because
``write_abstract_lef`` reports a file that it cannot write without an error.
On a views folder that still held run 8's views with a LEF that could not
be replaced, make views had passed with the old LEF, and it now stops. It
also stops on a views folder that cannot be written.

For the views of another build folder, ``make views BUILD_DIR=...`` is used.
A folder that holds only ``6_final.gds``, ``.v``, ``.spef`` and ``.odb`` can
be given to ``scripts/write_views.sh BUILD_DIR VIEWS_DIR`` directly, from the
project's root. Writing the views of run 15 took 226 s at four threads beside
a 12-thread detailed route, and those of run 11 took 439 s at four threads
in the four sessions, beside a CI dry run, and 582 s at three threads in
the three sessions of the first views, beside the whole sign-off run; the
memory of neither was measured. Those of
run 8 took 6.6 minutes at two threads, with at most 2.0 GB of memory.

9 Estimates in the Liberty Views
--------------------------------

The macros have a typical Liberty view only, and both timing models read it,
with the 10% macro derate of the constraints. No boundary arc of the models
passes through a macro. Every path from an input ends at a register, or,
from m_axis_tready, also at the enables of the 17 clock gates of the
AXI4-Stream output register, which sample it on trc_clk. Every output is
driven by exactly one register. This was traced on run 15's and run 11's final databases
from every port, at SS and at FF in functional mode, by
``scripts/boundary_trace.tcl``, which fails on a path that ends at a macro
or a port and on an output with more than one start. The trace reads no
parasitics, because they change the delays of the arcs but not which arcs
exist. It was also traced on run 8, and not on run 9. The bad case
``tests/cases/boundary/input_to_macro.tcl`` (``TRACE_CASE``) joins the read
enable of a history macro to the cmd0_valid input, and the trace then fails
on that input (``FAIL input cmd0_valid max:register 40 max:macro 1``). As a control, the
script traces from the register that drives a history macro's write enable
and finds the macro. The figures that rest on the typical view are the
following.

- The min_clock_tree_path of mc_clk at both corners. It is the arrival at
  the rclk pin of a history macro, whose tap buffer drives the pin
  capacitance of the typical view.
- The block's internal timing through the macros, which the models hide:
  the history read cycle, the write and read data of the trace buffer, and
  the hold margins beside them. The block meets them on the derated typical
  view, so its slack there is an estimate too.

Every other figure of the models, the setup and hold times of the inputs,
the clock-to-output times and the max_clock_tree_path arcs, comes from the
kit's cells at their own corner. Power is not part of the views (section 6).

10 Open Misses
--------------

Run 15's whole sign-off run ended SIGNOFF PASS, with 27 checks passed and
seven that do not apply to this block or run (lock outside the project's
workspace, frozen, antenna, rebuilt, levels, faults and record). Two items
are open, and both stand in ``signoff/pending``. The floorplan utilization
reads 48.38% against the window of 49.2 to 50.8%, because the outline is
kept from RTL freeze and revision 2 is smaller than the frozen RTL
(Ammolite-DTE Design Plan, section 13.2). For the same reason the
utilization check's bad case that shrinks the outline by one step is no
longer a bad input. Neither changes anything that the parent sees. The
project's own checks are listed below with the figures that ``make
signoff`` printed.

==================  ==========================  ==========================================
Own check           Limit                       Run 15
==================  ==========================  ==========================================
mc_clk insertion    350 ps, latest register     333.4 ps late, 305.4 ps midway,
                    late at SS with derates     279.4 ps mean
clock skew          80 ps outside the groups    worst 53.7 ps (mc_clk at SS)
offset groups       20 ps from plan at SS       history_read 15.5 ps, history_write 3.4 ps,
                                                trace_buffer 0.6 ps
SLVT cells          28% of cells                26 of 65,780 cells
hold buffers        8% of cell area             1.38%
outline             aspect 1.6                  210.816 x 131.760 um, 1.600
utilization         49.2 to 50.8% at floorplan  48.38%, open
scan flush          every chain                 16 chains, 1,156 shift cycles
reset X check       no unknown control output   known in 400 samples after reset
scan cells          SI alone while SE is 1      every SDFH cell in 9 kit Liberty files
==================  ==========================  ==========================================

Release 1.1 (run 11) was signed off with the insertion delay judged midway
between early and late arrival, 322.4 ps at the latest register. Judged
late with the derates, as above, its rebuilt layout reads 352.0 ps
(runs/run16.rst), 2.0 ps over the limit, so release 1.1 is no longer
signed off, and the miss stands in ``signoff/pending``. A parent that keeps
release 1.1 sees its registers up to 2 ps later than the specification
allows at SS with the derates.

No pin is over the slew limit (worst 0.284 ns at FF), and the 65,780 placed
cells lie within the plan's corrected estimate of about 72,000. The hold
slack at FF is met, with a thin margin (section 11): +4.5 ps in functional
mode and +6.0 ps in shift. The sign-off command's help on closing (section
"asap7, at 20,000 cells and more") gives flat timing of a block inside a
parent as reading hold 4 to 6 ps worse than the block alone, so a parent
that times the block flat should expect its worst hold paths at FF near
zero, and the parent's own hold repair, not the block's, would mend them.

Some checks cannot judge everything. The kit has no antenna rules, so the
antenna check does not apply. The macros are black boxes in DRC and LVS,
taken as their LEF pins, and LVS traces the metal and vias of the GDS to the
cells' pins without extracting devices, because the kit has no LVS deck. The
DRC of run 15 ran 258 rules on 62 of the die's 308 windows and found no
marker, and it leaves out 30,043 markers in 13 rules that stock blocks of
the kit break too.

11 Run Figures
--------------

The figures of run 15 (release 1.2), on its extracted layout, are listed
below. Times are in ps unless a unit is given. Register arrivals are taken
after the clock pin, midway between early and late, except the late arrival
of the latest register, which carries the constraints' derates. The clock
tree paths of the Liberty views are without the derate and without the
driving cell of the constraints (sections 3.2 and 8). The setup and hold
times are those of the worst bit of each group, and the clock-to-output
times span the bits and both output edges at 10 fF, all on the rising clock
edge.

================================================  =============================  =============================  =================
Figure                                            SS                             FF                             Source
================================================  =============================  =============================  =================
mc_clk registers, mean (earliest to latest)       279.4 (251.7 to 305.4)         181.1 (159.1 to 206.1)         check-clocks
mc_clk latest register, late arrival              333.4                          \-                             check-clocks
mc_clk skew outside the offset groups             53.7                           47.0                           check-clocks
trc_clk registers, mean (earliest to latest)      170.1 (161.8 to 179.6)         99.6 (94.6 to 106.6)           check-clocks
apb_clk registers, mean (earliest to latest)      102.4 (99.4 to 106.4)          62.5 (59.5 to 66.4)            check-clocks
scan_clk registers in shift, mean                 283.1                          176.0                          sign-off
port registers from the mean, mc_clk              23.0 (limit 62.5)              22.2                           sign-off
port registers from the mean, trc_clk / apb_clk   8.6 / 3.9                      6.0 / 3.9                      sign-off
history_read against the mean, plan -100          -84.5                          -57.4                          check-clocks
history_write against the mean, plan -60          -56.6                          -39.9                          check-clocks
trace_buffer against the mean, plan -80           -79.4                          -55.1                          check-clocks
mc_clk clock_tree_path, min / max                 166.6 / 296.9                  109.9 / 205.4                  Liberty
trc_clk clock_tree_path, min / max                142.2 / 174.1                  86.0 / 105.3                   Liberty
apb_clk clock_tree_path, min / max                83.3 / 99.5                    52.3 / 64.6                    Liberty
clock pin capacitance, mc / trc / apb / scan_clk  6.98 / 4.03 / 3.66 / 0.93 fF   7.47 / 4.14 / 3.77 / 1.01 fF   Liberty
scan_mode pin capacitance                         29.9 fF                        30.6 fF                        Liberty
command inputs, setup / hold                      89.2 / 161.4                   14.7 / 125.8                   Liberty
m_axis_tready, setup / hold                       350.8 / 82.6                   202.4 / 55.9                   Liberty
APB inputs, setup / hold                          278.1 / 30.9                   138.5 / 30.1                   Liberty
trig_out, clock to output                         376.2 to 388.7                 235.2 to 238.6                 Liberty
m_axis outputs, clock to output                   274.4 to 362.1                 155.2 to 193.3                 Liberty
APB outputs, clock to output                      286.9 to 319.7                 164.5 to 178.4                 Liberty
setup / hold slack, functional                    +46.0 / +26.7                  +490.8 / +4.5                  sign-off
setup / hold slack, shift                         +6.16 ns / +20.3               +6.41 ns / +6.0                sign-off
power at the workload activity (macros)           48.4 mW (31.1 mW)              \-                             sign-off
mean supply current                               77 mA                          \-                             power / 0.63 V
static IR drop of the block, VDD / VSS            5.03 / 5.12 mV                 \-                             sign-off
                                                  (0.80 / 0.81%)
parent's share of the IR budget, VDD / VSS        7.57 / 7.48 mV                 \-                             2% less the block
                                                  (1.20 / 1.19%)
scan chain lengths, 0 / 1 to 14 / 15              77 / 950 to 956 / 274          \-                             scan stage
scan flush of the final netlist                   pass, 1,156 shift              \-                             check-scan
                                                  cycles
================================================  =============================  =============================  =================

The sources are ``reports/clock_offsets.txt`` of the build folder
(check-clocks), the report of the whole sign-off run (sign-off), the
Liberty views of ``make views`` (Liberty), ``reports/scan_lengths.txt``
(scan stage) and the log of ``make check-scan``. The Liberty figures are
printed by ``python3 scripts/lib_figures.py VIEWS_DIR``, which gives the
same figures for run 9's views as the table of release 1.0. The pin, supply
and band tables were printed by ``scripts/pin_table.tcl`` from run 11's
final database, and every row is the same for runs 8, 9 and 15.
