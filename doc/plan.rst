Ammolite-DTE Design Plan
========================

1 Design
--------

Ammolite-DTE is the DRAM command trace encoder for one DDR5 channel. It takes
up to one decoded command per mc_clk cycle from each of the two 32-bit
subchannels, keeps the state of every bank, predicts the commands that the
programmed page and refresh policy imply, and counts those. Every other
command becomes a time-stamped record of 1 to 8 units of 16 bits. Legality
checkers compare each command with the DRAM timing parameters and turn a
violation into an error record and a trigger. The records of both
subchannels are merged into 256-bit packets, held in an SRAM trace buffer and
drained through an asynchronous FIFO as a 128-bit AXI4-Stream. What is seen
at the ports and registers is given in the Ammolite-DTE Interface
Specification. This plan gives the structure, clocking, floorplan and budgets
behind it.

The block is built in ASAP7 at 800 MHz as one flat level, ``ammolite_dte``,
of about 72,000 placed cells and six macros. Its main sizes are listed below.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
Subchannels                 2, each of 2 ranks of 32 banks (8 bank groups of 4)
Banks tracked               128, 64 per subchannel
Commands accepted           2 per mc_clk cycle, sustained, never stalled
Timestamp                   32-bit mc_clk cycle count, records carry deltas
History memory              1 fakeregfile_64x64 per subchannel, one 64-bit word per bank
Trace buffer                4 fakeram_256x64 in parallel, 256 packets of 256 bits
Ordering window             WINDOW_DEPTH entries per subchannel, 4 (4 to 16 accepted)
Clock-crossing FIFO         4 packets of 256 bits, mc_clk to trc_clk, two beats each
Trigger latency             4 cycles, against a limit of 6
Placed cells                about 72,000, corrected from a first estimate of 50,000
==========================  ===========================================================

2 Units and Pipeline
--------------------

Each subchannel has its own pipeline up to the ordering window. Stage Cn is
the register written at rising edge n after the command is sampled at edge 0.
The stages are listed below.

=========  ==============================  ==================================================================
Stage      Unit                            Work
=========  ==============================  ==================================================================
C0         dte_cmd_capture                 port register
C1         dte_shadow                      bank lookup, row compare, prediction, bank update, history address
C2         dte_history, dte_rank_timing    history read, same-bank bypass, per-bank and per-rank checks
C3         dte_history, dte_record,        history write-back, record formation, trigger match
           dte_trigger
C4         dte_trigger                     trigger output register at the east edge
C4 on      dte_window, dte_packer,         merge, packing, buffering, draining
           dte_trace_buffer, dte_drain
=========  ==============================  ==================================================================

The other units are listed below.

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
dte_subchannel         one subchannel's C0 to C3 stages
dte_rank_timing        tRRD, tFAW, tCCD, tWTR, tRFC, tREFI and the rank's multi-bank times
dte_timebase           32-bit cycle count
dte_regs               register file in the mc_clk domain
dte_apb_bridge         APB3 slave and request and acknowledge handshake into mc_clk
dte_async_fifo         4-packet FIFO from mc_clk to trc_clk
dte_axis_out           output register holding one whole packet, and the two beats
dte_clock_mux          scan clock select at each clock root
dte_clock_gate         ICG wrapper, SE tied to scan_en
dte_reset_sync         two-stage reset synchronizer
dte_sync               two-stage data synchronizer
dte_rf_64x64           history macro wrapper with its own behavioral model
dte_sram_256x64        trace buffer macro wrapper with its own behavioral model
=====================  ===================================================================

The shadow keeps, for each bank, the open row (18 bits) and the open,
accessed, known, row sent, full and pending flags in flip-flops. Each bank
computes its own next state from its own registers and the decoded command,
so the 64-way read mux only feeds the prediction and stays out of the update
loop. The update is written at edge 1, and the next command to the bank sees
it. PREsb, PREab, REFab and REFsb update every bank that they name in the same
cycle.

dte_rank_timing keeps, per rank and per bank index, the latest ACT, PRE,
read and write times and the last PREsb and REFsb, and per rank the last
PREab and REFab. A multi-bank command is checked against these. A per-bank
check takes the later of the bank's own history time and the matching rank or
index time, because the macro gives only one read and one write per cycle.

The ordering window emits up to two records per cycle, oldest first and
subchannel 0 first on a tie. The packer has two stages. The first registers
the merged records with their deltas, lengths and unit offsets, and the second
shifts up to two records into the open packet.

3 Clocks and Modes
------------------

The four clocks are named in the constraints exactly as their ports. The
functional clocks are asynchronous to each other. They are listed below.

==========  =======  ==============  ==============  =====  ====================================================
Clock       Period   Setup uncert.   Hold uncert.    Edge   Domain
==========  =======  ==============  ==============  =====  ====================================================
mc_clk      1.25 ns  35 ps           10 ps           west   command pipeline, window, packer, trace buffer,
                                                            registers, FIFO write side
trc_clk     2.0 ns   60 ps           10 ps           east   FIFO read side, AXI4-Stream output
apb_clk     10 ns    300 ps          10 ps           north  APB3 bridge
scan_clk    10 ns    300 ps          10 ps           north  scan shift only
==========  =======  ==============  ==============  =====  ====================================================

Each of the three functional roots passes through a dte_clock_mux that
selects scan_clk when ``scan_mode`` is 1, so the functional trees carry the
shift clock too. The two modes are given below.

=====  ===========  =========  ========================================================
Mode   scan_mode    scan_en    Clocks defined
=====  ===========  =========  ========================================================
func   0            0          mc_clk, trc_clk, apb_clk
shift  1            1          scan_clk only, reaching every flop through the root muxes
=====  ===========  =========  ========================================================

Every flop is a plain D flop that scan replaces with SDFH. The flops are
stitched into 16 chains, each within one clock domain, with synchronizer
stages kept consecutive and no chain ending on a first stage.

Shift-mode timing follows from the SDFH function. Its next state is SI while
SE is 1 and D while SE is 0, and shift holds ``scan_en`` at 1 by case
analysis, so no scan flop captures D while the chains shift. The Liberty
checks on D carry the condition !SE, but each has an unconditional default
arc beside it, which the timer keeps. Without an exception the functional
paths between the three trees, which all carry scan_clk in shift, were timed
as shift paths (run 6: 519 hold misses down to -126 ps, and the reset inputs'
bound of one mc_clk period missed by 2.2 ns against the shift budget). The
shift SDC therefore declares D of every scan flop false, listing only the
flops whose SE pin the session's case analysis holds at 1. The exception is
a false path inside scan_clk, and its proof has two parts, both run: the list
comes from the case analysis itself, and the project's scan-flop check reads
the next state of every SDFH cell in the kit's Liberty and fails where SE = 1
does not select SI alone (it is seen to fail on a cell whose next state
follows D). The scan flush of the final netlist shows the same at gate level:
every chain carries its pattern while the functional logic toggles.

In shift the port budgets count from the mean scan_clk arrival over all
registers, which the mc_clk tree sets. The apb_clk tree is much shorter, so
the APB outputs and ``scan_out[0]`` launch early against that mean: in run 6
they missed their hold budget of 0 ps by 66 to 99 ps in shift, with 45 ps to
spare in func. The flow repairs func timing only, so its hold repair
tightens the func hold budget of those 35 outputs in its own session by the
gap that section 7.8 derives from the tree, and the committed SDC keeps the
specification's budgets.

4 Resets
--------

4.1 Policy
~~~~~~~~~~

Each domain has an active-low reset input that is synchronized in its own
domain by two stages and then used synchronously. Every clock gate's enable
includes its domain's reset, so gated flops are cleared too. A reset of one
domain clears the halves of the crossings that it shares through a
synchronized copy in the other domain. The effects at the ports are given in
the Resets section of the Ammolite-DTE Interface Specification, and the
internal policy is listed below.

===========  ===========================================================  ===============================================
Reset        Clears                                                       Seen by the other domains
===========  ===========================================================  ===============================================
mc_rst_n     pipelines, shadow (every bank unknown), age counts           the bridge ends APB accesses with PSLVERR,
             (every bank expired), window, packer, trace buffer           the FIFO is reset as one unit
             pointers, registers, FIFO write side
trc_rst_n    AXI output register, FIFO read side                          the FIFO is reset as one unit, and the mc_clk
                                                                          side flushes its window, packer and buffer
apb_rst_n    APB bridge                                                   registers keep their values
===========  ===========================================================  ===============================================

The FIFO is reset as one unit. Either reset clears both pointers, and its
storage is never reset. Writes are blocked from the start of the reset until
a synchronized flag shows that the read side is clear, about 3 trc_clk and 3
mc_clk cycles later. The trc side holds a whole packet in its output
register, so a packet that has started on the stream ends with its second beat
after an mc_clk or apb_clk reset. A trc_clk reset cuts the stream off, and the
receiver discards the unfinished packet.

4.2 Minimum reset length
~~~~~~~~~~~~~~~~~~~~~~~~

Every reset must be held for at least 16 apb_clk cycles (160 ns) with every
functional clock running. The length must cover the slowest chain of
synchronizers and handshakes that a reset has to clear before it is released.
A synchronizer takes up to 3 cycles of its clock, two stages plus the cycle
in which the asynchronous edge arrives. The chains are listed below.

========================================================================  ========================  =======
Chain                                                                     Cycles                    ns
========================================================================  ========================  =======
**mc_rst_n as seen by the APB bridge**
mc_rst_n synchronizer in the mc_clk domain                                3 mc_clk                  3.75
mc reset into the bridge through a two-stage synchronizer                 3 apb_clk                 30.00
APB handshake abandoned: the access ends with PSLVERR and the             3 apb_clk                 30.00
acknowledge toggle settles through its synchronizer
one more request and acknowledge round trip for an access in flight       3 mc_clk + 3 apb_clk      33.75
total                                                                                               97.50
**trc_rst_n and the FIFO**
trc_rst_n synchronizer                                                    3 trc_clk                 6.00
FIFO reset handshake                                                      3 trc_clk + 3 mc_clk      9.75
flush of the window, packer and trace buffer pointers                     2 mc_clk                  2.50
total                                                                                               18.25
**apb_rst_n**
apb_rst_n synchronizer                                                    3 apb_clk                 30.00
handshake abandoned                                                       3 apb_clk                 30.00
total                                                                                               60.00
========================================================================  ========================  =======

The slowest chain is the mc_clk reset as seen by the bridge, at 97.5 ns. A
length of 16 apb_clk cycles leaves 62.5 ns of margin. It is set in apb_clk
cycles because that is the slowest functional clock.

5 Memories
----------

Both macro types come from the ASAP7 platform. Their pins lie on the left edge
on M4, and neither has a GDS, so they are black boxes in DRC and LVS. They are
listed below.

==================  ============================  ===============  ======================================================  ==================
Macro               Use                           Size             Pins                                                    Access/setup/hold
==================  ============================  ===============  ======================================================  ==================
fakeregfile_64x64   history, 2 (1 per subch.)     8.36 x 28.0 um   rclk, wclk, raddr[5:0], waddr[5:0], wdata[63:0],        218 / 50 / 50 ps
                                                                   wmask[63:0], ren, wen, rdata[63:0]
fakeram_256x64      trace buffer, 4 in parallel   16.72 x 42.0 um  clk, addr[7:0], we, ce, wd[63:0], rd[63:0]              218 / 50 / 50 ps
==================  ============================  ===============  ======================================================  ==================

The history macro has 7 input pins timed by rclk (raddr, ren) and 135 by wclk
(waddr, wdata, wmask, wen). The trace buffer macro has 74 input pins timed by
clk. Their Liberty is one typical view, so every figure that rests on it is
an estimate, and timing carries a 10% derate on the macro arcs. Each macro
sits behind a wrapper with its own behavioral model, because the platform's
models have wrong ports or OR the write data.

6 History Pipeline
------------------

6.1 Read, bypass and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history word of a bank holds its last ACT, PRE, read and write times, 16
bits each. The macro samples the read address from C0 at edge 1, and the data
arrive 218 ps later. The checks and the merge use the word selected by a
3-way bypass, and the merged word is registered in C2 at edge 2. The write
port is driven from C2 and samples it at edge 3. C3 keeps a copy of the
written word for one more cycle, because a read at the same edge as the write
returns the old word. For two commands of one bank at distance d, the word
that the second command uses is given below.

==========  ======================  ==============================================
Distance    Read sampled at edge    Source of the first command's word
==========  ======================  ==============================================
1           2                       C2 (not yet written)
2           3                       C3 (written at the same edge, read returns old)
3 or more   4 or later              macro
==========  ======================  ==============================================

The bypass order is C2, then C3, then the macro, so the youngest word wins.
Every command writes its bank's word back, so the in-flight command owns the
word from its read until its write.

6.2 Age count
~~~~~~~~~~~~~

Times are stored in 16 bits and never alias. Each bank has a 2-bit age count
in flops that counts 2^14-cycle epochs and saturates at 3, which means
expired. The count restarts at the edge that registers the bank's merged word
in C2, at 1 if an epoch boundary falls on that edge and at 0 otherwise. At
each merge, a field 2^14 or more cycles old, or any field of an expired bank,
is rewritten as exactly 2^14 cycles old. Every field is therefore at most
2^14 cycles older than the command that restarts the count. A later command
of the bank that still finds the count below 3 is less than 3 x 2^14 cycles
younger than that command, so every field that it reads is less than 2^16
cycles old. Every timing parameter is below 2^14
cycles, so an expired field passes every check. Counts leave reset as
expired.

A word taken from C2 or C3 counts as age 0 in the checks and in the merge,
whatever the bank's count reads. Without this rule, an ACT to an expired bank
followed one cycle later by a RD would read the count as expired and miss the
tRCD violation whenever the count restarts after the read. The count restarts
at the C2 edge, which already covers distances 1 and 2, and the rule is kept
so that the checks never depend on that timing.

7 Sizes and Margins
-------------------

7.1 Record rates
~~~~~~~~~~~~~~~~

The AXI4-Stream drains 128 bits per trc_clk cycle, or 64 Gbit/s. That is 80
bits, 5 units, per mc_clk cycle. Two commands per cycle can form up to two
records, of 2 to 7 units each, so the record rate can exceed the drain rate
by design. A workload whose records exceed 5 units per cycle loses records
once the trace buffer is full, and the sustained workload is chosen below that
rate. The trace buffer is single-ported, written with priority and read by the
drain in the other cycles. At 5 units per cycle the writes take 5/16 of the
cycles and the drain reads another 5/16, so the port is not the limit.

7.2 Trace buffer
~~~~~~~~~~~~~~~~

The four macros in parallel hold 256 packets of 256 bits, 4,096 units. A
burst that exceeds the drain rate by 1 unit per cycle (two 3-unit records per
cycle) fills the buffer in about 4,100 cycles (5.1 us). The heaviest lasting
burst, two 5-unit error records per cycle, fills the buffer in about 750
cycles. A full buffer stalls the window, and records are then
dropped and counted.

7.3 Ordering window
~~~~~~~~~~~~~~~~~~~

The window takes at most one record per subchannel per cycle and emits up to
two, so it fills only while the packer or the buffer holds it back. A SYNC
record takes one output slot, and a record that does not fit in the open
packet waits a cycle for the next one. A window that fills starts a loss,
which drops every record until both windows are empty, so a short stall must
not fill it. Each entry holds one record as it enters the window, about 144
bits. The depths are compared below, with area estimated at about 0.6 um2 per
stored bit including its input mux.

======  ========================  ==================  ======================
Depth   Stall cycles absorbed     Flops (2 windows)   Estimated area
======  ========================  ==================  ======================
4       4                         1,152               about 700 um2
8       8                         2,304               about 1,400 um2
16      16                        4,608               about 2,800 um2
======  ========================  ==================  ======================

The first synthesis came to about 70,000 cells at a depth of 8, well above
the first estimate of 50,000, so the depth was set from placed cell counts. The placed
figures of the trial netlist runs at each depth tried are listed below.

======  ============  ===========  ===============
Depth   Placed cells  Flops        Placed WNS, SS
======  ============  ===========  ===============
4       64,460        13,639       +147.8 ps
8       70,072        14,779       +50.0 ps
======  ============  ===========  ===============

A depth of 4 is used, because it comes nearest the first estimate. It still
absorbs a SYNC and a packet change in one burst, since the window drains two
records per cycle whenever the buffer has room. A depth of 16 was not run,
because it can only add cells. Even at the minimum depth the block stays far
above 50,000 cells, so the planned size was corrected to the measured one
(section 7.7).

7.4 Clock-crossing FIFO
~~~~~~~~~~~~~~~~~~~~~~~

A packet leaves as two beats, one per 2 ns trc_clk cycle, so the stream takes
one packet every 4 ns. The write pointer reaches the read side after up to 3
trc_clk cycles (6 ns), and the read pointer returns after up to 3 mc_clk
cycles (3.75 ns). With the write cycle itself, the round trip is about 11 ns,
just under three packet times, so 4 packets keep the stream busy.

7.5 History read cycle
~~~~~~~~~~~~~~~~~~~~~~

The read cycle from edge 1 to edge 2 carries the macro access, the bypass,
the checks and the merge. The history_read group receives its clock 100 ps
early, so the data launch earlier. The budget is given below, where the
items below the line are allotments that placed timing will measure.

=====================================================  ========
Item                                                   ps
=====================================================  ========
mc_clk period                                          1,250
rclk scheduled 100 ps early                            +100
setup uncertainty                                      -35
available                                              1,315
macro access, 218 ps with a 10% derate                 240
3-way bypass select                                    80
field differences and limit compares, 16 bits          450
violation bitmap, merge and C2 setup                   300
margin                                                 245
=====================================================  ========

7.6 Port budgets
~~~~~~~~~~~~~~~~

The external delays at the ports leave the internal budgets listed below.

==================  =========  =======  ========  ===========  ========
Interface           Clock      Period   External  Uncertainty  Internal
==================  =========  =======  ========  ===========  ========
command ports       mc_clk     1,250    500       35           715
trig_out            mc_clk     1,250    625       35           590
AXI4-Stream         trc_clk    2,000    900       60           1,040
APB3                apb_clk    10,000   5,000     300          4,700
scan                scan_clk   10,000   3,000     300          6,700
==================  =========  =======  ========  ===========  ========

All values are in ps. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 10 fF. The command and trigger ports have a register next to the
pin, so their internal paths are short.

7.7 Cells by unit
~~~~~~~~~~~~~~~~~

The block is planned at about 72,000 placed cells. The first estimate of
50,000 cells left out the per-rank timing stamps, the row sent and
prediction flags of the 128 bank shadows and the FIFO storage, and no window
depth brings the count near it (section 7.3). The planned size was therefore
corrected at RTL freeze to the measured one. No function was cut and no
logic was added. The figures of the frozen RTL at WINDOW_DEPTH 4 are listed
below.

=================================  ============  ====================================
Figure                             Cells         Source
=================================  ============  ====================================
first estimate                     about 50,000  before the first synthesis
plan, corrected at RTL freeze      about 72,000  measured size below
flat synthesis netlist             63,848        run 8 (``1_synth.v``)
placed and routed                  71,646        run 8, sign-off's count
=================================  ============  ====================================

The flow synthesizes flat, and the flat netlist keeps the names of its
registers only, so the cells are counted by unit in a separate synthesis
(``make unit-area``, scripts/unit_area.tcl). It reads the same RTL with the
same libraries, barred cells and ABC script as the flow, but keeps each unit
below as a module and flattens only the wrappers inside the units (clock
gates, synchronizers, macro wrappers). Optimization then stops at the unit
boundaries, so the sum comes out 6.7% above the flat netlist and each unit
is a few percent high. The shares are what the table is for. The five
subchannel units are counted for both subchannels together (marked x 2).
Logic includes the tie cells, and area is the standard-cell area at SS
without macros, in um2. The last row is taken from the statistics of the
flow's own flat synthesis.

====================  ======  =====  ======  =====  =======  ==========  ======  =======
Unit                  Cells   Share  Flops   Clock  Buffers  Inverters   Logic   Area
                                             gates
====================  ======  =====  ======  =====  =======  ==========  ======  =======
dte_rank_timing x 2   21,422  31.4%  4,284   236    684      1,245       14,973  3,115.3
dte_shadow x 2        12,193  17.9%  3,156   128    481      1,458       6,970   1,761.6
dte_window            8,480   12.4%  1,632   10     343      866         5,629   1,098.6
dte_packer            6,730   9.9%   802     3      501      494         4,930   826.5
dte_history x 2       4,729   6.9%   530     0      156      486         3,557   589.1
dte_regs              4,169   6.1%   784     0      232      552         2,601   539.7
dte_record x 2        4,059   6.0%   833     0      343      642         2,241   522.5
dte_async_fifo        2,977   4.4%   1,057   4      28       538         1,350   462.6
dte_axis_out          828     1.2%   258     2      42       260         266     118.4
dte_drain             778     1.1%   257     1      0        259         261     109.6
dte_cmd_capture x 2   588     0.9%   144     0      0        144         300     80.2
dte_trigger           470     0.7%   8       0      0        9           453     66.0
dte_apb_bridge        340     0.5%   88      0      13       89          150     44.6
dte_trace_buffer      178     0.3%   28      0      5        17          128     22.5
dte_timebase          164     0.2%   32      0      3        32          97      20.9
top level             35      0.1%   6       0      16       9           4       4.1
total by unit         68,140  100%   13,899  384    2,847    7,100       43,910  9,382.2
flat netlist          63,848         13,661  384    2,608    6,317       40,878  8,903.5
====================  ======  =====  ======  =====  =======  ==========  ======  =======

Half of the cells sit in the checkers and bank state of the two subchannel
pipelines. Per subchannel, dte_rank_timing keeps 118 time stamps of 16 bits,
each with a 2-bit age count and its time behind its own clock gate, and
checks every command against the stamps of its rank, bank group and bank
index. dte_shadow keeps 64 banks per subchannel with their rows and flags,
and each bank computes its own next state (section 2). The window and the
packer follow, and dte_async_fifo holds the 1,024 storage flops of the FIFO.

From the flat netlist to the routed layout the count grows by 7,798 cells.
Each tool of the flow names the cells that it inserts, and ``make
cell-origin`` counts them by step on the stage databases. The figures of
run 8 are listed below.

================  ==================================================  ========  ==========
Step              Cells                                               Change    Total
================  ==================================================  ========  ==========
synthesis         flat netlist                                                  63,848
floorplan         synthesis buffers removed                           -2,608    61,240
placement         port buffers 287, design repair 2,249               +2,536    63,776
scan stitching    design repair 259, scan port buffers 33             +292      64,068
clock tree        tree buffers, dummy loads and delay cells 4,116,    +4,514    68,582
                  clock gates split 398
tree repair       hold buffers 2,195, design repair 97, macro clock   +2,300    70,882
                  buffers 8
global route      hold buffers 762, design repair 2                   +764      71,646
================  ==================================================  ========  ==========

7.8 Repair margins
~~~~~~~~~~~~~~~~~~

The flow repairs on estimated parasitics, so each repair keeps a margin for
the step to the extracted layout. The margins are listed below.

=====================  ===========================================  ==========================
Margin                 Value                                        Stages
=====================  ===========================================  ==========================
setup                  10 ps                                        tree repair, global route
hold                   8 ps                                         tree repair, global route
scan input hold        15 ps more than the committed budget         global route
apb_clk output hold    the shift gap at FF, derived at the stage    global route
slew                   20% under the Liberty limit (256 of 320 ps)  tree repair, global route
capacitance            10% under the Liberty limit                  tree repair, global route
fanout                 64 loads a driver, within a box of 40 um     before the clock tree
fast-corner wires      60% of the platform's R and C per layer      every stage from placement
ECO hold               6 ps, for 5 ps after extraction              ECO
=====================  ===========================================  ==========================

The slew and fanout rows follow from run 8, whose split clock gates hung 116
and 147 SE pins across 100 um on single scan-enable nets. The resizer's wire
estimate put those nets under the limit, and the extracted layout read
0.60 ns. A slew of that kind is set by the wire, so the fanout rule is
geometric. A net over 64 loads or 40 um has its loads cut into clusters of
at most 24 within 30 um, each with a buffer at its centre, and the levels
above are cut again until the driver sees at most 24 loads, or 8 where they
still spread wider than 40 um. Tie nets are left alone.

The ECO repairs on the extracted layout, with placement estimates only on
the nets that it changes, and the stage must leave 5 ps of hold after its
own route. On run 9's first round the extraction fell short of the repair's
estimate by up to 0.73 ps, so the ECO aims at 6 ps.

The fast-corner row follows from the hold misses of run 8. Its worst scan
input kept 1.7 ps of the 23 ps that global route had shown. Set beside the
extracted layout, the global-route estimate had put 24% more capacitance on
the nets in total and 40% more on the short ones (median per-net ratio
0.62). The data paths of hold checks were therefore faster after routing
than the repair had seen, by 14 ps on the wire of that scan input and by
10 ps on a scan link that sign-off read at +2.6 ps in shift. At 60% of the
platform's values, the fast estimate of the same layout sits at a median of
1.04 of the extraction and at 1.11 on the short nets, slightly faster than
the routed layout. The slow corner keeps the platform's values, which leave
setup about 30 ps pessimistic at global route. The remaining 6.6 ps of that
scan input came from the reference pin of its budget, which a session with
both corners loaded places later than sign-off's fast session does. The
15 ps of the scan input budget covers it.

The apb_clk output row follows from shift. There the port budgets count from
the mean scan_clk arrival over the registers behind no clock gate, which the
mc_clk tree sets, while the APB outputs and scan_out[0] launch from the short
apb_clk tree. The flow repairs func only, so the func hold budget of these
35 outputs is tightened by that gap, taken at FF from the tree of the session
as the mean arrival of the ungated registers less that of the apb_clk
registers, each with the lead of scan_clk over the functional clock at its
root mux. On run 9's routed layout the gap is 95.7 ps, and the tightened
func slack of apb_prdata[11] lies 4.9 ps under its shift slack. The fixed
200 ps used before over-asked by about 105 ps, and run 9's global-route hold
repair stopped on these outputs at -75.7 ps (RSZ-0064).

8 Scheduled Clock Skew
----------------------

The offsets of the mc_clk endpoint groups are listed below, relative to the
mean arrival at the registers. Each is listed in the constraints with its
endpoints and reason, and each group's mean arrival after routing must lie
within 20 ps of its plan. The table is revised once, from placed timing,
before the first full pass.

==============  ==============================  =======  =====================================================
Group           Endpoints                       Offset   Reason
==============  ==============================  =======  =====================================================
history_read    rclk of both history macros     -100 ps  the read cycle carries the access time, the bypass
                                                         and the checks, and the 7 rclk inputs come from C0
history_write   wclk of both history macros     -60 ps   50 ps hold at the 135 wclk inputs, which are driven
                                                         from the C2 register
trace_buffer    clk of the four buffer macros   -80 ps   50 ps hold at the 74 inputs, and the read data go to
                                                         the drain register
==============  ==============================  =======  =====================================================

Every offset lies within the specification's limit of 120 ps. Insertion delay
on mc_clk is at most 350 ps, and skew is at most 80 ps outside these groups.
The mc_clk pin is on the west edge, so a buffered trunk takes the clock to a
root near the centre of the die, about 95 um from the farthest sinks. The tree
is built from there with M5 wire RC for clock nets and LVT clock buffers,
and the trunk, the root mux and the top four buffer levels below it are then
taken to SLVT, since every register's clock passes them alike. The macros
are detached before the tree is built and hung on taps of the right depth
after it, each through a buffer beside the tapped driver and a buffer
beside the macro pin, so that the tap wire does not load the tree. Clock gates that drive more than 24 registers, or
whose registers span more than 20 um, are split onto clusters of their
registers before the tree is built, so that no gated branch is deeper than
that of a bank shadow gate. The insertion delay is to be measured after routing. The
constraints set no slew limit of their own on clock paths, so clock pins are
held to the library's limits by the electrical checks of sign-off.

The insertion delay of 350 ps is shared out along the path of the latest
register as in the table below. The input pin, the trunk and the root mux
get 90 ps, and the tree from the root buffer to a clock gate or a free
register leaf gets 170 ps. A gate drives its cluster of at most 24 registers
with no buffer behind it and gets 50 ps. The last 40 ps cover the longer
wires of the routed layout and the margin. The free registers are balanced
to the gated ones with as few delay buffers as this leaves necessary. The
measured columns are SS late arrivals with placement parasitics at the tree
stage, on the latest register of run 8 (a free register behind four delay
buffers) and on a late gated register of the structure with gates driving
their clusters directly (``runs/clock_tree.rst``, section 5). The last
column is the structure of release 1.1 (section 7 of that record), on its
latest register at the tree stage, a row register of bank 54 of
subchannel 1, with arrivals midway between early and late. The wire row
gives the growth of the latest register's arrival (midway between early and
late) from the tree stage to global route.

===============================  ======  ========  ======================  ===========
Part of the clock path           Budget  Run 8     Gates driving clusters   Release 1.1
===============================  ======  ========  ======================  ===========
input pin, trunk and root mux    90 ps   143.0 ps  118.9 ps                96.4 ps
delay buffers                    none    85.5 ps   none                    none
tree to the gate or leaf         170 ps  226.4 ps  193.8 ps                179.9 ps
clock gate and its cluster wire  50 ps   none      56.5 ps                 51.5 ps
total at the tree stage          310 ps  454.9 ps  369.2 ps                327.8 ps
wire and margin                  40 ps   31.7 ps   40.1 ps                 20.3 ps
===============================  ======  ========  ======================  ===========

In release 1.1 the root is reached 6.4 ps over its budget and the tree
9.9 ps over, while the total at the tree stage leaves 22 ps of the 350 ps
for the step to the routed layout. On the extracted final layout of run 11
the latest register reads 322.4 ps, 5.4 ps under its tree-stage figure. Of the tree's 180 ps the leaf buffer,
which drives its gates over up to 25 um, takes 62 ps.

9 Floorplan
-----------

The die is a rectangle 1.6 times wider than tall, at 50% utilization, with
cells and macros counted over the core. The macros take 2 x 234.1 um2 +
4 x 702.2 um2 = 3,277 um2, and the cells are estimated at about 7,500 um2.
At 50% this needs 21,550 um2, which gives a first estimate of 186 x 116 um
(21,576 um2, 1.60:1). Data flow from west to east, and the regions are
listed below with the x values of that first estimate.

The outline was fixed at RTL freeze from the measured area of the frozen
RTL (synthesis of run 5 at WINDOW_DEPTH 4, with every flop counted as its
scan twin). The table below gives the derivation. The core height is rounded
to the nearest multiple of 2.16 um (eight rows and 45 M4 tracks, so that
macros flush with either edge have their pins on track), the width to whole
sites (0.054 um), and the die adds a 2.16 um margin on every side.

============================  ==============
Quantity                      Value
============================  ==============
standard cells, scan flops    9,712.1 um2
macros                        3,277.1 um2
core needed at 50%            25,978 um2
core                          206.496 x 127.440 um (26,316 um2)
utilization at the floorplan  49.4%
die                           210.816 x 131.760 um (27,777 um2)
aspect                        1.600
============================  ==============

The outline moves in steps of 2.16 um of core height, with the die width
following at 1.6:1, and one step changes the core area by about 3.4%. The
rounding keeps the frozen outline while the needed core height lies within
half a step of 127.44 um, between 126.36 and 128.52 um. Cores of those
heights have 25,875 and 26,761 um2, which at 50% hold designs of 12,937 and
13,380 um2, or 49.2% and 50.8% of the frozen core. This window is the
tolerance on the 50% target at the floorplan, with cells and macros counted
as in the derivation and the taps, which the floorplan adds later, left out.
The table below gives the frozen outline and its two neighbours for the
frozen area.

===========  ====================  ==========  ===========
Core height  Core                  Core area   Utilization
===========  ====================  ==========  ===========
125.28 um    203.040 x 125.280 um  25,437 um2  51.1%
127.44 um    206.496 x 127.440 um  26,316 um2  49.4%
129.60 um    209.952 x 129.600 um  27,210 um2  47.7%
===========  ====================  ==========  ===========

The regions below scale with the die width from the 186 um of the first
estimate.

==================  =====================================================================================
Region              Contents
==================  =====================================================================================
x 0 to 48.0         command capture and shadows, subchannel 0 in the south half, subchannel 1 in the north
x 48.0 to 60.4      history macros (8.36 um plus 2 um halos), flush with the south and north core edges,
                    pins facing east (MY)
x 60.4 to 120.4     checkers and record formation, window and packer on the horizontal centre line
x 120.4 to 157.8    trace buffer in two back-to-back columns (2 x 16.72 um plus halos), west column pins
                    west (R0), east column pins east (MY), one macro of each column flush with the south
                    edge and one with the north edge, leaving a centre channel of about 28 um
x 157.8 to 186      drain, FIFO, AXI4-Stream register, trigger register
north edge, centre  APB bridge, register file, scan ports
==================  =====================================================================================

All x values are in um. The strip edges follow from the macro widths and
halos. Macros have a 2 um halo, and channels where pins face logic are at
least 10 um wide. Soft blockages keep the placer out of narrow channels.

Signals route on M1 to M7. The parent reserves a third of the M7 tracks over
the block for controller-to-PHY buses, so the floorplan places M7 routing
blockages as evenly spaced vertical bands covering 62 um of the 186 um width.

10 Power Grid and IR Drop
-------------------------

The grid uses M1 and M2 follow-pins, M5 vertical and M6 horizontal straps, and
M7 vertical straps between the reserved bands, which carry the block's supply
pins. M8 and M9 belong to the parent. The IR budget is given below.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
supply at SS                           0.63 V
static IR drop limit, each rail        2%, 12.6 mV
fakeram_256x64                         2.5 mW each, 10.0 mW for 4
fakeregfile_64x64                      1.5 mW each, 3.0 mW for 2
macros in total                        13.0 mW, about 20.6 mA
standard cells                         to be measured from the sustained workload
=====================================  ===========================

The block's limit is its own share of the specification's 2% per rail, since
the drops of the parent grid add to it.

11 Implementation and Timing
----------------------------

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
each saving a database, driven by make. Synthesis and repair use LVT cells,
and the clock tree stage makes the shared mc_clk trunk, root mux and top four
buffer levels SLVT. The block is implemented flat, so the sign-off timing is
flat timing of ``ammolite_dte``, run at SS and at FF on the kit's single
extraction, with 5% OCV.

12 Protocol Models
------------------

12.1 Models and results
~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models in model/ check the record protocol and the history
pipeline before their RTL is trusted. ``make model`` runs them with rumur on 4
threads, outside CI, and fails when a model errs or runs past five minutes.
Their results are listed below.

==================  ========================================  ===========  ========  ======
Model               Size                                      States       Time      Result
==================  ========================================  ===========  ========  ======
record_stream       1 subchannel, 1 rank, 2 banks, 2 rows,    471,267      62 s      pass
                    window of 2
history_pipeline    2 banks, epoch of 4 cycles, 4-bit         176,520      1 s       pass
                    fields, tRCD 2, tRC 3
==================  ========================================  ===========  ========  ======

12.2 Record stream
~~~~~~~~~~~~~~~~~~

The model holds the encoder's bank state with the known, row sent, full,
accessed and pending flags, prediction of an ACT to the stored row and of a
PRE after an access under closed page, a window that can fill and drop, loss
and resynchronization, policy writes with SYNC merging, mc_rst_n and
trc_rst_n, and a decoder that rebuilds every bank from the records. Each
command may also break a timing rule, which makes it an error record. A
record that the decoder's state does not expect is an error. The model checks
that the decoder's view of every bank it holds (open, closed, row) equals the
encoder's outside a loss, that no record of a bank is lost without a SYNC
that reports it, that no bank gets two predicted ACTs or PREs between its
records, and that the stream always drains.

The writer had to decide the following:

- The decoder reads each record as it enters the window. It never acts back
  on the encoder, so it reads the same sequence as at the stream port, and
  only the window occupancy is kept. A version that stored the window and the
  FIFO explored more than 60 million states without finishing in five
  minutes.
- A merged SYNC keeps its earlier place, so the model lets a merge change the
  decoder only when the newer word disables the rank.
- A decoder forgets every bank at a SYNC with reason reset, loss, flush or
  policy, and learns a bank again only from a full record.
- A SYNC that waits when trc_rst_n arrives is dropped with the window, and the
  flush SYNC stands for it.

The model leaves out the second subchannel and the merge order between the
windows, timestamps, deltas and idle SYNC records, refresh prediction and
counts, PREsb, REFab and REFsb (PREab stands for the multi-bank commands),
WR and WRA (they act on the state as RD and RDA do), the packet format, the
dropped counts, and records still in the pipeline at a resynchronization,
since each command is handled in one step. Each of these multiplies the state
space without adding a new way for the decoder to lose a bank.

12.3 History pipeline
~~~~~~~~~~~~~~~~~~~~~

The model steps the pipeline one mc_clk edge at a time with its registers:
C0, C1 with the read data sampled at edge 1, the bypass from C2 then C3 then
the macro, the write from C2 at edge 3, the C3 copy, a read at the write edge
that returns the old word, and the age counts and the merge rewrite at a
scaled size (an epoch of 4 cycles for 2^14, 4-bit fields for 16 bits). It has
no stalls, as the plan states none. It checks that the ACT time each check
uses gives the true distance whenever that is below one epoch, and at least
one epoch otherwise, that an expired bank never hides a recent ACT, that a
bank's stored word holds its last ACT once its commands have left the
pipeline, and therefore that a violation one cycle after an ACT is flagged.

The writer had to decide the following:

- Every stored time is kept as its age against the current cycle, which is
  the same arithmetic as the design's modulo difference and removes the
  absolute time from the state.
- The word of an expired bank is made undefined, and the model asserts that
  no check reads an undefined word. This also stands for the random contents
  of the macro after reset.
- The limits are 2 and 3 cycles, below the 4-cycle epoch, as every parameter
  is below 2^14 in the design.

The model leaves out the PRE, read and write fields, since they pass through
the same bypass and merge as the ACT field, dte_rank_timing, the second
subchannel, which has its own pipeline, writes to timing parameters, and resets
after the start.

12.4 Findings
~~~~~~~~~~~~~

The models found the faults listed below. Each is now a testbench case.

=====  ==================  ==========================================================  ==================================================  ==================
Case   Model               Failing case                                                Outcome                                             Test
=====  ==================  ==========================================================  ==================================================  ==================
M-1    record_stream       A bank is read, its PRE and ACT are predicted, a PREab is   settled in the Prediction section of the            +test=multibank
                           recorded, and the next ACT is predicted again, so two       Ammolite-DTE Interface Specification: multi-bank
                           ACTs fall under one pending flag.                           records carry and clear the pending ACT flags
M-2    record_stream       A POLICY write that disables a rank merges into a SYNC      fixed in the Order, time and resynchronization      +test=policy
                           that still waits behind a record of that rank, so the       section: a decoder forgets every bank at a SYNC
                           record follows a SYNC whose word disables its rank. With    with reason policy, and a record of a disabled
                           a second write that enables the rank again, a decoder       rank makes no bank known
                           that keeps its state at an unchanged enable holds banks
                           that changed unseen.
M-3    history_pipeline    With the count restarted at the macro write, a field        fixed: the count restarts at the C2 edge, at 1 on   +test=history
                           rewritten as one epoch old reaches 2^16 + 2 cycles          an epoch boundary (section 6.2)
                           before its bank expires and aliases into a false error.
M-4    history_pipeline    With the count restarted at the macro write, an ACT to an   fixed: a bypassed word counts as age 0              +test=bypass
                           expired bank and a RD one cycle later read the count as
                           expired, and the tRCD violation is missed.
=====  ==================  ==========================================================  ==================================================  ==================

The models were also run with single rules removed, to show that they see
each fault of the design review that they cover. Without the row sent flag,
a predicted ACT reaches a decoder that never received the row. Without the
pending flags kept through a policy resynchronization, or the full flags set
at a resynchronization, the decoder loses a bank. Without the C3 copy, a
check at distance 2 reads an unwritten word. With C3 ahead of C2, a check
sees an older ACT, and without the rewrite of old fields an old ACT aliases.

13 Revision 2
-------------

13.1 Change
~~~~~~~~~~~

Revision 2 (ID 0x44544502) differs from revision 1 in three units. The rank
timing unit judges rule 12 (tREFI) per bank index from stamp A and stamps
B_0 to B_3 of each rank, with no bound of 2^14 cycles on the distance
(Ammolite-DTE Interface Specification, section 3.2). The window's SYNC slot
takes the time of a loss or flush marker that merges into a SYNC placed
while the window awaits that marker, and its loss count then takes the
records that were counted for the next SYNC (section 4.6 there). The bank
shadow moves the expected REFsb index only on a REFsb of a traced
subchannel and rank (section 2.3 there). No port, register address or
macro changes.

13.2 Layout
~~~~~~~~~~~

Revision 2 is laid out by the whole flow, from synthesis to GDS, with the
outline, pin placement, floorplan, constraints and scripts of release 1.1.
Synthesis gives 61,454 standard cells with 13,661 flops, against 63,848
for revision 1, and 9,455 um2 of cells against 9,712 um2. The outline is
kept from RTL freeze, so the utilization at the floorplan is 48.4%, below
the window of 49.2 to 50.8% that section 9 derives for the frozen RTL. At
50%, the rounding of section 9 would now give the next smaller outline
(core height 125.28 um, 50.1%), which the die area goal of the limits does
not allow.

The clock tree stage takes four buffer levels below the root mux to SLVT,
where release 1.1 took two. With two, the latest register of revision 2
arrives 351.9 ps late at SS with the derates, in the rank-timing stamps
behind the longest branch of the gate tree, and with four, 333.4 ps,
against the specification's 350 ps. The layout of release 1.2 is run 15.

An ECO of the first change on release 1.1's routed layout (ECO 1) was also
prepared. Its scripts, patch and sign-off configuration are kept under
``eco/`` and are not part of the build. They run at commit 7dc2d27.
