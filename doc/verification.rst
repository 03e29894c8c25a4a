Ammolite-DTE Verification
=========================

The top-level testbench (``ammolite_dte_tb``) drives every port of
``ammolite_dte`` and checks the trace that leaves the stream port against a
reference model written from the Ammolite-DTE Interface Specification. It
instantiates the design once, as ``dut``, with its default parameters, and it
reads only the ports. Each run is selected by a plusarg, ends with
``BENCH PASS`` or ``BENCH FAIL``, and is stopped by a watchdog in simulated
time.

1 Testbench
-----------

1.1 Structure
~~~~~~~~~~~~~

The testbench is split into a package and a module. The package
(``tb/dte_reference_pkg.sv``) holds the reference model, the stream decoder
and the traffic source. The module (``tb/ammolite_dte_tb.sv``) holds the
clocks, the design, the port drivers and the runs. The parts are listed
below.

==================  ===============================================================
Part                Function
==================  ===============================================================
dram_model          bank state and the legality rules of section 3.1, per command
record_former       prediction, filters, flags, refresh counts and record contents
trace_epoch         commands of one mc_clk reset epoch with their reference records
stream_decoder      beats to packets, packets to records, records to commands
traffic_source      legal DDR5-like commands, with optional idle cycles and faults
bench               port drivers, register mirror, trigger checker and the runs
==================  ===============================================================

The legality model runs as each command is taken, because the violation
bitmap decides the trigger pulse four cycles later. The record former runs
behind the stream, as far as the decoded records reach, because a SYNC record
moves its state. A SYNC record with loss or flush resynchronizes the former at
the time the SYNC carries. A SYNC record with a policy write gives the former
the written word, and resynchronizes it with pending flags, refresh counts and
expected refresh indices kept, from the first command at or after the cycle in
which the write acted. That cycle is the SYNC time, except in a SYNC that also
has reason loss or flush, where the decoder finds it from the records behind
the SYNC (section 2.1). A flush SYNC that carries the word of a write whose
own SYNC the flush discarded gives the former that word at the flush SYNC's
time.

1.2 Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks start at unrelated phases so that no two domains share an edge.
mc_clk takes its period from ``+period_ns``. Inputs change at the input delay
after the rising edge of their clock, and outputs are read at the falling
edge, when the zero-delay design has settled. The timing is given below.

==============================  ========  ==================================
Signal                          Clock     Driven or read
==============================  ========  ==================================
cmdS_*                          mc_clk    driven 0.4 periods (500 ps) after the edge
trig_out                        mc_clk    read at the falling edge
m_axis_tready                   trc_clk   driven 900 ps after the edge
m_axis_tvalid, tdata, tlast     trc_clk   read at the falling edge
apb_psel, penable, paddr, ...   apb_clk   driven 5 ns after the edge
apb_pready, prdata, pslverr     apb_clk   read 8 ns after the edge
mc_rst_n, trc_rst_n, apb_rst_n  own       driven at the input delay of the domain
scan_mode                       \-        copied with the APB inputs
scan_en, scan_in                scan_clk  driven 4 ns after the edge, held at 0
==============================  ========  ==================================

The periods are 2 ns for trc_clk and 10 ns for apb_clk. During idles of more
than 4,000 mc_clk cycles trc_clk slows down twentyfold and apb_clk tenfold,
because no transfer is due then and their edges cost run time. Fields that a command does
not use carry random values, and so do all fields in cycles without a command.

scan_clk runs only at the end of the registers run, with a period of 10 ns.
There the testbench asserts all three resets, sets scan_mode with scan_en at 0
and stops mc_clk, trc_clk and apb_clk at 1, so that a root that still passed
its functional clock would stop as well. Every bench process then follows
scan_clk in all three domains, and the commands reach the port 4 ns after its
edge.

1.3 Timestamps
~~~~~~~~~~~~~~

The testbench counts mc_clk edges. When mc_rst_n is first sampled high at edge
E, the command driven for edge E + 2 gets timestamp 0 and the one for edge
E + 1 is dropped from the reference, as section 7.2 requires. Every decoded
record gets its timestamp from the SYNC time before it and the deltas since,
and that timestamp must equal the reference timestamp exactly.

2 Checks
--------

2.1 Stream and records
~~~~~~~~~~~~~~~~~~~~~~

The decoder applies the checks below to every beat, packet and record.

=========================  =============================================================
Check                      Rule
=========================  =============================================================
handshake                  a beat not taken stays valid with the same data and TLAST
                           unless trc_rst_n is asserted
packet                     two beats with TLAST on the second, and a cut packet only
                           after a trc_clk reset
padding                    a zero header ends the packet and every later unit is zero
straddle                   no record crosses the end of its packet
record fields              length, flags, pending units, reserved bits, has_long
                           against the delta, and every delta below 2^17
order                      timestamp order, SYNC first, then subchannel 0, then 1
reference                  type, subchannel, command, bank, pending flags and units,
                           row, column, row-unknown mark, refresh kind and count,
                           violation bitmap
loss                       every SYNC counts exactly the missing records below its
                           time that no earlier SYNC counted, and a flush SYNC or a
                           SYNC that leaves ahead of it at most that many. No record
                           follows a dropped one before the next SYNC, except in the
                           cycle of the drop, which starts a new loss. A SYNC without
                           reason loss or flush that counts records is followed by a
                           loss or flush SYNC before any other record, and a loss
                           SYNC counts at least one record unless a SYNC since the
                           last resynchronization did
idle                       an idle SYNC 2^16 cycles (-16 to +64) after the previous
                           record, and no gap above 2^16 + 64 without one
policy                     a policy SYNC carries the written word, and the write acts
                           from the first mc_clk edge after the setup phase is driven
                           to two cycles after the access completes, at the SYNC time
                           unless the SYNC also has reason loss or flush
reset                      a reset SYNC carries time 0, no drops and the reset policy,
                           and the records of the old epoch before it are a prefix of
                           its reference. After an mc_clk reset alone it carries the
                           reset reason and no other
trace reset                the first record after trc_rst_n is a SYNC with flush and
                           loss, or a SYNC that waited when the flush began and leaves
                           ahead of it
=========================  =============================================================

A SYNC with reasons policy and loss or flush does not give the cycle in which
the write acted. The write can have acted before the SYNC time, when its SYNC
waited for the marker of the loss or flush and took the marker's time, or
after it, when it merged into a waiting loss SYNC. The decoder therefore holds
such a SYNC with the records behind it and tries every cycle of the access. It
keeps the cycles that give the SYNC's count, every held record and, when the
next SYNC ends the hold, that SYNC's count. The hold also ends when the access
is over, 16 cycles of records lie beyond it and every kept cycle leaves the
model in the same state, after 512 records, and at the end of the run. The
reference model then changes the policy word at the SYNC time if that cycle is
kept, else at the latest kept cycle before it, else at the earliest after it.
When no cycle is kept, the SYNC time is taken and the checks above report the
failure.

The bad case ``tests/cases/bench/loss_sync_hidden.args`` runs backpressure with
``+hide_loss_sync``, under which the decoder leaves out each loss SYNC that
follows a SYNC counting dropped records without a resynchronization. ``make
bench-bad`` requires the run to fail with "record between a SYNC that counted
dropped records and the loss SYNC".

2.2 Commands rebuilt from the trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder also rebuilds the command sequence of every bank from the records
alone, using only what a user of the trace would have. A record gives its own
command. The pending flags of a single-bank record give a PREpb of its bank
since the bank's previous single-bank record, ahead of any multi-bank record
of the bank, and an ACT since the bank's previous record of any kind. The
pending units of a PREsb, PREab, REFsb or REFab record give an ACT of each
bank that it names. A predicted ACT is to the row that the trace last gave
for the bank before the record that carries the flag. The decoder keeps that
row through a SYNC with reason policy and forgets it at a SYNC with loss,
flush or reset. A refresh count gives that many REFab, or REFsb in index
order, of its rank since the previous record of the rank other than PREab and
REFab. The decoder rebuilds the expected REFsb index from the trace alone.
The index follows every REFsb record and every counted REFsb, is kept through
a policy SYNC and is cleared by a SYNC with loss, flush or reset, and each
counted REFsb must be of the index that it gives. The rebuilt commands must
match the commands that were taken, and the traced ACT and PREpb commands of
a bank between two of its records must be exactly the ones that the flags
give. The trace is in error when it gives a predicted ACT, or a column
command to an open bank, for a bank whose row it has not given since the
decoder last forgot it.

The workload figure ``commands_per_cycle`` is the number of commands of the
sustained window that the trace rebuilds exactly, divided by the cycles of the
window.

2.3 Ports and registers
~~~~~~~~~~~~~~~~~~~~~~~

Every mc_clk cycle compares trig_out with the pulses that the trigger
definitions in the register mirror give for the commands taken four edges
earlier. When mc_rst_n is first sampled low at edge R, the pulses still due
are dropped and trig_out must be 0 from edge R + 2 on. Every APB access must
have a wait state, and an access with PSLVERR must return PRDATA 0. After a run settles, the counters are compared with the
reference: commands taken, commands predicted, error records formed, records
that entered a window plus records dropped against records formed, records
dropped against the SYNC counts, and packets written against packets
delivered.

3 Runs
------

The twelve runs are listed below, each with the findings of the Ammolite-DTE
Design Review that it covers.

=============  ====================================================  ======================================================  ==========
Run            Drives                                                Checks                                                  Finding
=============  ====================================================  ======================================================  ==========
workload       closed-page traffic on both subchannels in every      all of section 2, ``FIGURE commands_per_cycle``,        \-
               cycle for 12,000 cycles, refreshes, TREADY high       no loss in the window, counters
               96% of the time
backpressure   traffic with idle cycles and faults against random    handshake, dropped counts, policy SYNC records that     DR-5
               TREADY, then a long stall that overflows the buffer,  count dropped records, counters
               with POLICY written during the stalls and the losses
               after the long one
resets         mc_clk reset with open banks in traffic, APB          row-unknown record without error, PSLVERR, first        DR-3,
               accesses during it, violations in the four cycles     command at timestamp 0, trig_out 0 from R + 2, reset    DR-11
               before a reset, commands at E + 1 and E + 2, trc_clk  SYNC with only the reset reason, flush SYNC and a SYNC
               reset alone with a POLICY write across it, apb_clk    ahead of it, registers kept, first APB access served,
               reset alone, six random reset mixes in traffic with   reset values after a reset with every register loaded
               a POLICY write across those without apb_rst_n, all
               three together in traffic, a reset with every
               register loaded
reset_sweep    each of trc_rst_n and mc_rst_n asserted 0 to 7        whole packets or a cut only with trc_rst_n, flush or    DR-1
               trc_clk cycles into a transfer, each with TREADY      reset SYNC, loss counted, a trc_clk reset with 200
               low and the FIFO full, trc_rst_n with 200 packets     packets buffered reported before any later record
               buffered
history        a bank written once, then ACT, RD and PRE for more    no false error at the wrap points, open and idle        DR-2
               than 2^16 cycles with PRE at each 2^14 wrap point,    banks and an idle rank over 2^16 cycles, stale
               a bank open and a bank idle over 2^16 cycles, then    history ignored after mc_rst_n, no tFAW error against
               five ACTs on each subchannel and rank, the last       an ACT 2^16 + 3 cycles old after its age count was
               2^16 + 3 cycles after the first and the ones          shifted on a boundary at 3 or at 2
               between on epoch boundaries
multibank      PREab, PREsb, REFab and REFsb followed by commands    tRP, tRAS, tRTP, tWR, tRFC and state per rank and per   DR-4
               inside and outside each limit, on each subchannel,    index, including PREsb of index 0 four cycles after
               then PREpb, and PREsb and PREab of every index of     an ACT of index 1, tRAS at 29 and 31
               both ranks, one cycle inside and at tRAS with
               T_RAS at 29 and 31
loss           a 100-cycle burst of violating ACTs at two per        no loss with the stream running, the dropped count of   DR-5
               clock, with the stream running and with the buffer    each SYNC against a full buffer, full records after
               full, then short stalls with POLICY writes, then the  the loss, a loss SYNC that takes its time from the
               loss rounds of section 3.1                            marker after a POLICY write
policy         seven POLICY writes in traffic (page, refresh,        SYNC word and time, full records after each write,      DR-6
               filter and prediction fields), then REFab and REFsb   refresh counts kept, REFsb index order, the index kept
               counts across a write, predicted REFsb on both sides  through a policy write and left by filtered REFsb, the
               of a write, REFsb of a disabled rank (section 3.1),   index cleared by a flush, counters
               and REFsb before and after a trc_clk reset
flags          DR-7 sequences, pending flags across a policy write,  flags of each record, pending ACT units of multi-bank   DR-7
               an ACT predicted again after PREab, ACT after         records, rows resent after reset and after a filtered
               mc_rst_n and after a filtered ACT, a pending ACT      ACT, the row of a pending ACT that a full record of
               behind a filtered ACT to another row, then mixed      another row carries
               traffic
idle           255 predicted REFab and 255 REFsb, then no record     REFCNT records of each kind, exactly one idle SYNC at   DR-11,
               for 2^16 + 3,000 cycles, in which three untraced      2^16 cycles, the next delta counted from it, no         DR-2
               subchannel and rank pairs see every rank event kind   violation against the events 2^16 cycles old, each
               and, exactly 2^16 cycles later, commands that would   timed command on the port at the edge of its
               break a rule against them if they were recent         timestamp
bypass         same-bank commands 1, 2 and 3 cycles apart through    each history field through each bypass stage, the       DR-12
               every history field, every rule at its limit and      newest copy first, tRCD one cycle after ACT, tRAS
               one below, on each subchannel and both, then          five cycles after ACT
               faulty traffic with other parameters
registers      every register address, unmapped addresses,           reset values, writable bits, PSLVERR, read-only         \-
               read-only writes, traffic, a stall, IDLE_CLOSE,       registers, counters, STATUS level and full flag,
               each trigger field and mask, then resets, an ID       IDLE_CLOSE 0 and 200, trigger pulses, reset SYNC, ID,
               read and traffic with every domain on scan_clk        records and counters on scan_clk
=============  ====================================================  ======================================================  ==========

3.1 Trace decoding cases
~~~~~~~~~~~~~~~~~~~~~~~~

Three directed cases hold the trace to the rules that let a decoder rebuild
it alone. They are given below with the run that holds each.

======  =================================================================  ===================================================
Run     Case                                                               Passes when
======  =================================================================  ===================================================
loss    Every timing parameter 1 (T_REFI_MAX 16383), POLICY 0x000000F0     the decoder resolves a loss SYNC merged with a
        and random traffic at 0.8 commands per cycle on each subchannel.   POLICY write that acted before the SYNC time within
        Each round holds TREADY low for 1,500 cycles, then high in a       24 rounds, and every check of section 2 holds
        quarter of the trc_clk cycles for 3,000 cycles while POLICY is
        written every 100 to 175 cycles, alternating 0x000000A0 and
        0x000000F0, so that the records of rank 0 show on which side of
        the SYNC time the write acted.
policy  Subchannel 0 rank 0 with every timing parameter 1: POLICY          the first ACT carries a count of 4 REFsb, the REFsb
        0x000000F8, REFsb of index 0 to 3 at 4-cycle steps, ACT of bank 5  of index 2 is recorded with no count, and the
        (bg 1, bank 1) to row 341 and PREpb, POLICY 0x000000E8, REFsb of   second ACT carries no count
        index 0 and 1 (filtered), POLICY 0x000000F8, REFsb of index 2,
        then ACT of bank 5 to row 342 and PREpb.
flags   Subchannel 0 bank 4 (rank 0, bg 1, bank 0), POLICY 0x000000F7:     the RD record is full, with row 0x0B0B3 and both
        PREpb (predicted), ACT to row 0x0B0B2 (recorded), RD, PREpb and    pending flags, and the decoder takes row 0x0B0B2
        ACT to 0x0B0B2 (both predicted), POLICY 0x000000E7, PREpb and ACT  for the predicted ACT
        to row 0x0B0B3 (both filtered), POLICY 0x000000F7, then RD.
======  =================================================================  ===================================================

A decoder that takes the row of a full record for the pending ACT that it
carries fails the flags case.

4 Readings of the specification
-------------------------------

The reference model reads the Ammolite-DTE Interface Specification as below
on the points where its text is brief or leaves the outcome free.

=====================================  =======================================================
Point                                  Reading in the model
=====================================  =======================================================
COUNT_RECORD                           CMD, ERR and REFCNT records, not SYNC records
POLICY bits 15:8                       read as 0 and are 0 in every SYNC record
unmapped address                       any address not listed, including one that is not a
                                       multiple of 4
time of a POLICY write                 inside the APB access, from the first mc_clk edge after
                                       the setup phase is driven to two cycles after completion
policy word of other SYNC records      the word in force, or a word written since whose policy
                                       SYNC has not yet arrived. A flush SYNC gives the word of
                                       a write that ended before it and whose SYNC the flush
                                       discarded, and the word is in force from its time
SYNC without reason loss or flush      counts the records dropped below its time like any SYNC,
                                       and when it counts any, a loss or flush SYNC follows it
                                       before any other record
SYNC waiting when a flush begins       leaves ahead of the flush SYNC, with its count held to
                                       the same upper bound as the flush SYNC
reset SYNC discarded by a flush        the flush SYNC opens the epoch of the latest mc_clk
                                       reset before the trc_clk reset ended
row of a pending ACT                   the row that the trace last gave for the bank before
                                       the record that carries it, kept through a policy SYNC
=====================================  =======================================================

A flush SYNC, and a SYNC that leaves ahead of it, is held only to an upper
bound on its count, because the records that the flush discards from the
packer, the trace buffer and the FIFO are not counted.

One case is left out of the runs. When a POLICY write acts while the SYNC of
an earlier write still waits, the two merge, and the trace does not give the
cycle of the second write. The model searches for the cycle of one write per
SYNC only, so the runs write POLICY at least 100 cycles apart, never while
TREADY is held low, and at most once in a trc_clk reset.

5 Coverage
----------

5.1 Lines and branches
~~~~~~~~~~~~~~~~~~~~~~

Line and branch coverage of the twelve runs is measured by ``signoff run
--only coverage`` on the RTL, and CI holds it to 90% of each. The figures
below are from the function checks of section 5.2, with no exclusion.

==========  ==================  ==========
Measure     Covered             Share
==========  ==================  ==========
lines       1,153 of 1,160      99.4%
branches    426 of 435          97.9%
==========  ==================  ==========

The nine branches that no run reaches are listed below.

=========================  =========================================================
Place                      Branch
=========================  =========================================================
APB bridge, request        the mc_clk domain enters reset while an access waits in
                           its access phase, which gets an error response
APB bridge, reject (2)     a rejected access whose psel falls before its access
                           phase, or whose setup phase lasts two cycles, both of
                           which the APB protocol forbids
packer                     an idle count that reaches its 2^16 limit while a packet
                           is part filled
window, loss totals (5)    more than 65,535 records lost toward one SYNC record,
                           where the count of the waiting SYNC, or of the SYNC
                           after it, saturates at 16'hFFFF
=========================  =========================================================

The resets run starts accesses three and about twenty apb_clk edges after
mc_rst_n falls, and all of them complete with PSLVERR = 1 and PRDATA = 0 as
the specification requires. No run keeps an access waiting in the bridge
while an mc_clk reset begins, which is a gap of the reset runs.

5.2 Mutants
~~~~~~~~~~~

The mutants check of sign-off (``signoff run --only mutants``) draws 30
mutants over all modules and 20 more in control logic, and the twelve runs
must catch 26 and 14 of them. A mutant inverts or sticks one bit of an
operator, condition, constant or register, or removes a reset, and one that a
proof shows to change no output is replaced in the draw. The draw comes from
the text of each expression, so edits elsewhere seldom move it.

The function checks of the block's configuration were run on the RTL and
testbench of the tree with ``signoff run signoff/ammolite_dte.toml --only
lock,design,bench,mutants,coverage -j 3`` (signoff 1.6d, at nice 5, beside a
12-thread flow run). Their results are given below.

=========  =======  ====================================================================
Check      Verdict  Figures
=========  =======  ====================================================================
lock       PASS     2 of 2 items
design     PASS     14 of 14 items
bench      PASS     12 of 12 runs (18 items) in 158 s, of which 16.4 s is RTL simulation
                    of the runs
coverage   PASS     lines 99.40% (1,153 of 1,160), branches 97.93% (426 of 435)
mutants    PASS     28 of 30 over all modules and 20 of 20 in control logic, with one
                    more proved equivalent in each
=========  =======  ====================================================================

The two survivors are listed below, by their number in the draw.

======  ======================  ================================================  ================================================
Number  Place                   Change                                            Why no run saw it
======  ======================  ================================================  ================================================
12      dte_drain.sv:30         ``!buffer_empty`` stuck at 1 in drain_request,    no signal other than drain_request changes
                                so the drain also requests a read while the       (argument below)
                                trace buffer is empty
18      dte_sram_256x64.sv:13   we_in of trace buffer macro 0 (packet bits 63     no port can show it (argument below)
                                to 0) stuck at 1, so every drain read also
                                writes
======  ======================  ================================================  ================================================

Mutant 12 changes no signal but drain_request itself. The only load of
drain_request is the read term of the trace buffer (``dte_trace_buffer.sv``,
line 35), ``read = drain_request && !buffer_empty && !write && !flush``, and
the drain and that term take buffer_empty from the same register of the trace
buffer (``ammolite_dte.sv``). With ``!buffer_empty`` held at 1 inside
drain_request, the request can rise while the buffer is empty, but the read
term still requires the buffer to hold a packet, so read is the same in every
cycle. Every register, macro pin and port therefore behaves as in the design.
The proof of sign-off did not settle the mutant, so it counts as a survivor.

Mutant 18 cannot be told from the design at the ports. Macro 0 holds bits 63
to 0 of every packet. Reads and writes of the trace buffer never share a
cycle, so with its write enable stuck at 1 the macro also writes in the
drain's read cycles, at the read pointer. The macro registers the
word as it was before the edge, so the read still returns the packet written
there, and only the slot just read takes other data. From that edge on the
slot lies outside the occupied part of the buffer, because the read pointer
has passed it and the level has fallen by one. It is read again only after
the write pointer has come round to it and written a packet, and a flush or
an mc_clk reset sets both pointers and the level to 0, after which a write
again comes first. No read returns the extra data, so the stream, the
counters and STATUS are those of the design, and only the macro's write
activity and its power change. Sign-off sets aside only the writes of an idle
macro, reads that no output uses and inverted address bits, so the mutant
still counts as a survivor.

Two mutants of the draw change the age count of an ACT stamp where the stamp
moves down on an ACT. In number 30 (subchannel 0, ``dte_rank_timing.sv``,
line 59) bit 0 of the count of the second latest ACT of rank 0 is inverted,
so on an epoch boundary a count of 2 becomes 0 instead of 3. In number 103
(subchannel 1, line 58) the saturation of the count is removed, so an expired
count of 3 becomes 0. A stamp made young again shows only in a check whose
16-bit distance has wrapped, and apart from the tFAW chains at the end of the
history run no run holds an ACT against a fourth latest ACT 2^16 or more
cycles old. The chains catch both mutants. On each subchannel and rank, five ACTs
are placed so that the fifth comes 2^16 + 3 cycles after the first and is
checked against it for tFAW. In one kind of chain the second ACT falls on the
fourth epoch boundary after the first, when the first ACT's count is
saturated. In the other, the third ACT falls on the third boundary, which
takes that count from 2 to 3. With either mutant, the first ACT's stamp
leaves the boundary with a count of 0, its 16-bit distance at the fifth ACT
reads 3, below tFAW (11), and the fifth ACT forms an error record and a
trigger pulse that the reference does not give. Subchannel 0 rank 0 and
subchannel 1 rank 1 run the second kind, and the other two pairs the first,
so each subchannel and each rank sees both. A command's stamps are
registered two edges after the command, so the command with timestamp
k x 2^14 - 2 is the one that meets boundary k.

6 Running
---------

The testbench is built by Verilator with ``--binary --timing``, with the
package ahead of the module, and each run is started as
``Vammolite_dte_tb +test=NAME +period_ns=1.25``. ``+seed=N`` changes the
traffic, ``+verbose`` prints every decoded record, and ``+print_limit=N``
raises the number of failures printed from 60.

The run times on the RTL are given below. The testbench was built by Verilator
5.046 as ``make bench-bad`` builds it, with three threads, and each run was
started alone and timed from start to exit on a 15-core machine with a load
average of about 12. The twelve runs take 15.05 s together, inside the 40 s
that sign-off allows them, and a second pass under the same load took
18.18 s. The history, multibank and idle runs are the longest, because the
idle run spans 2^16 cycles, the history run spans them twice and the
multibank run holds its refresh cases in three mc_clk reset epochs (section
10.3). Because scan_mode and scan_clk are driven, the clock roots of the
design are not constant in simulation, and this costs about a fifth of the
run time. The gate-level check of sign-off (``signoff run
--only gatesim`` on the synthesized and final netlists of run 8) passes with
the longer history run, which takes 55 to 62 s on the final netlist.

=============  ===========  ============
Run            mc_clk       Run time
               cycles
=============  ===========  ============
workload       13,845       0.78 s
backpressure   11,549       0.56 s
resets         20,533       0.88 s
reset_sweep    25,541       1.13 s
history        132,484      3.35 s
multibank      84,157       2.36 s
loss           27,949       1.00 s
policy         14,869       0.65 s
flags          8,517        0.35 s
idle           71,842       1.86 s
bypass         12,165       0.56 s
registers      32,561       1.57 s
total          456,012      15.05 s
=============  ===========  ============

Counter wrap at 2^32 and scan shift are not exercised by this testbench, and
scan_mode is set only with scan_en at 0. In the idle run, the last ACT, column
command and write of bank groups 1 to 3 and 5 to 7 are held against their copies
2^16 cycles old (tRRD_L, tCCD_L and tWTR_L), but those of groups 0 and 4 are
not, because the per-index ACT and column commands use these two groups. The
rules against the latest command of the rank (tRRD_S, tCCD_S and tWTR_S) are
not checked across the gap either, and no command in the idle run is timed to
a 2^14-cycle boundary. tFAW is checked across 2^16 cycles, with ACTs on epoch
boundaries, by the chains at the end of the history run (section 5.2).

The idle run places its commands with the task ``at``, which names the
timestamp of each. The mc_clk edge that takes that timestamp (section 1.3)
checks that the command stands on the port of its subchannel, so the check
reads what the design samples rather than what the driver meant to send, and a
timed command that no edge checked fails the run.

The bad case ``tests/cases/bench/idle_late.args`` adds ``+late_commands``,
which holds every timed command of the idle run back by one cycle. ``make
bench-bad`` builds the testbench with Verilator, runs each case under
``tests/cases/bench/`` and fails when a run passes or does not fail on the
line that its case names. ``make own-checks-bad`` runs it too, so ``make
signoff`` does. The first failure of the idle run with that case is given
below.

::

    $ make bench-bad
    CAUGHT  idle_late: BENCH FAIL at 2886.560 ns: command due at 2140 on subchannel 0 is not on the port at the edge that takes it (PREab due, port holds no command)
    BENCH-BAD PASS

The run ends with ``BENCH FAIL: 240 failures``, and every one of them comes
from this check, because a delay of one cycle for every command keeps the
spacing of the two passes at exactly 2^16 cycles.

7 Own Checks on the Layout
--------------------------

The checks below cover targets that the sign-off command does not measure.
``make signoff`` runs each on the final layout, and each has a bad case under
``tests/cases/`` that must make it fail on the line that the case names
(``make own-checks-bad``). The scan-flop function check needs no layout and
also runs in CI with its bad case.

=========================  ==================================================  ==========================
Check                      Fails where                                         Bad case
=========================  ==================================================  ==========================
check_clocks.tcl           the latest mc_clk register's late arrival at SS,    late_derate, late_leaf,
                           with the constraints' derates, over 350 ps, skew    offset_off_plan,
                           outside the offset groups over 80 ps, a group's     early_trace_buffer,
                           mean arrival more than 20 ps off the plan (SS,      record_without_section
                           extracted), or a run record without the marker
                           lines of its offset section
check_cells.tcl            SLVT over 28% of cells, hold buffers (the           slvt_swap, hold_buffers,
                           resizer's and the ECO's own) at 8% of cell area     eco_hold_buffers,
                           or more, the outline off 1.6:1, or the              hold_buffers_at_limit,
                           utilization of the floorplan database outside the   square_die,
                           window of the Design Plan, section 9                floorplan_step_up,
                                                                               floorplan_step_down
netlist_sim.sh scan        a pattern flushed through any of the 16 chains      broken_chain
                           does not arrive, inverted as SDFH chains invert,
                           at its scan_out
netlist_sim.sh xcheck      a control output is unknown after reset in a        open_pready
                           four-state Icarus run of the final netlist
check_scan_function.py     an SDFH cell of the kit's Liberty (every flavour    d_leaks
                           and corner), or used in the netlist, follows D or
                           ignores SI while SE is 1
=========================  ==================================================  ==========================

The clock check also writes section 3 of the offset record
(``runs/clock_offsets.rst``) between its marker lines, with each group's
achieved arrivals at SS and FF, its endpoints and its verdict. The bad cases
write theirs into copies in the build folder. The cell check prints the
hold-buffer share on a line of its own (``FIGURE hold_buffer_share_percent
1.91`` on run 8), which the run table quotes.

The cell check reads the floorplan database (``2_floorplan.odb``) beside the
final one, because the 50% target belongs to the outline at the floorplan.
It counts cells and macros there without taps, as the plan's derivation
does, and prints the routed utilization, taps included, as a figure with no
limit. On run 9 it reads::

  PASS  utilization    49.36 % at the floorplan, 9712.1 um2 of cells and 3277.1 um2 of macros in 26315.9 um2, target 50 %, window 49.2 to 50.8 %
  FIGURE floorplan_utilization_percent 49.36
  FIGURE routed_utilization_percent 53.2

The bad cases ``floorplan_step_up`` and ``floorplan_step_down`` redraw the
floorplan one step of the outline rule larger and smaller. On run 9 the
check fails on them at 47.74% and 51.06%. Revision 2 is smaller, so its
floorplan reads 48.38%, under the window, and the step-down case reads
50.05%, inside it, and passes. That case is a listed miss in
``signoff/pending`` beside the utilization itself.

Skew and offsets are judged on register arrivals midway between early and
late, as the port budgets count them. The insertion delay is judged on the
late arrival, with the derates, so the bad case ``late_derate``, which sets
a late derate of 1.12 on cells and nets, fails it. On run 15 that case reads
355.6 ps late against 316.5 ps midway, where a midway measure would pass.

The hold-buffer share must be under 8%, so a share of exactly 8% fails. The
check sums cell and hold-buffer area as integers in square database units,
because a floating-point sum puts a share at the limit on either side of it
by rounding. The bad case ``hold_buffers_at_limit`` adds BUFx2 hold buffers
and INVx1 cells in the numbers that give exactly 8%, and on run 11 the check
reads::

  FAIL  hold_buffers   12492 buffers, 910.7 of 11383.3 um2, 8.00 %, must be under 8 %

The hold report ``scripts/macro_hold.tcl`` (``make macro-hold``, part of the
own checks) gives the worst FF hold at the input pins of each offset
group's macros, because time lent to the macros leaves FF hold tight beside
them. It has no limit of its own, since sign-off judges the same paths, and
fails only when a group has no hold path. It has no bad case.

The last check is the proof of the shift SDC's false path on D of the scan
flops, together with the case analysis from which that SDC builds the list
of flops (section 3 of the Ammolite-DTE Design Plan).

8 Repeating the Mutant Check in CI
----------------------------------

signoff 1.6d prepares its mutant check by running every bench run side by
side in threads, and each thread writes a small wrapper script for its run
and then executes it. When another thread starts a process while a wrapper
is still open for writing, that process holds the file until it executes
its own program, and the wrapper fails to start with "Text file busy"
(ETXTBSY). The mutant check then ends in an error before any mutant is run.
A CI run of commit b7a763e failed this way after 721 s, with every other
step passing: ``ERROR mutants 0 of 1 items passed``, "the bench did not
start: prlimit: failed to execute .../mutants/bench0/test=policy.sh: Text
file busy". The odds rise when the machine is loaded, as it is in CI by the
flow lane.

The sign-off command is not changed here. CI runs the mutant check once
more, into a folder of its own (``build/signoff_function_mutants_again``),
only when ``scripts/ci_retry.py`` finds in the first run's ``report.json``
that the verdict is FAIL, the mutant check is the only check that failed,
and each of its failing items names "Text file busy". The second run's
verdict is then the step's, and both runs are in the step's log. A mutant check that fails
for any other reason, or beside another failed check, fails the step at
once.

The rule is held to four cases under ``tests/cases/ci_retry/`` by ``make
check-ci-retry``, which CI runs: the start failure alone is run again; a
mutant score under its bar, the start failure beside a failed bench check,
and a run that failed nothing are not. With the rule changed to ignore the
reason of the failure (``if other:`` made always false), the check failed::

    WRONG  survivors.json: expected NO-RETRY, got RETRY  the mutant check failed only to start a bench run (Text file busy), 1 item(s)
    CHECK-CI-RETRY FAIL: 1 cases decided wrongly

The repeat runs the mutant check in full, and a second start failure fails
the CI step. ``make signoff`` never repeats it, so a start failure there
fails the sign-off run.

9 CI Run Times
--------------

The landing checks (``bash .ci/run``) are eight steps in three lanes that run
at once. The function lane runs the sign-off function checks (signoff
function). The scan lane runs the scan-flop function check, the same check on
a bad case and the check of the mutant retry rule (section 8). The flow lane
runs the flow to placement and then, on the placed database, the floorplan
and scan targets, the floorplan check on a bad case and the early sign-off.
The times below come from a dry run of commit 9fd15c9, whose CI had the
seven steps other than the retry rule, from a clean clone, with an empty HOME
and an empty build folder, on this machine of 15 cores and 47 GB while other flow runs kept its
load average between 10 and 13. The run was held to 6 of the cores
(taskset) at nice 15. The column before the lanes is a run of commit
e30942c, which ran the same steps one after another, held to the same cores
at the same priority.

=================================  =====================  =================  ========
Step                               Lane                   One after another  In lanes
=================================  =====================  =================  ========
signoff function                   function               556 s              587 s
scan flop function                 scan                   1 s                1 s
scan flop function on a bad case   scan                   0 s                1 s
flow to placement                  flow                   1,049 s            918 s
floorplan and scan targets         flow, after placement  8 s                11 s
floorplan check on a bad case      flow, after placement  61 s               87 s
signoff early                      flow, after placement  172 s              195 s
Total                                                     1,847 s            967 s
=================================  =====================  =================  ========

In lanes the total is that of the flow lane. Synthesis, floorplan, power grid
and global placement took 771 s, mostly on one core (global placement 493 s),
and the early sign-off then took 195 s, the longest of the steps that follow
placement. Flow to placement includes the three placement sessions, which
ended 147 s after global placement. Two earlier runs of the lanes, of commits
4a5c711 and 48737c3, took 922 s and 1,031 s, as the load of the machine
varied.

A dry run of commit 2719a2c in the same way, but with all cores at nice 10
and beside a 12-thread flow run and an 8-thread detailed route (load average
about 20), took 1,436 s: flow to placement 1,399 s, signoff function 886 s,
and all seven steps passed. The 20-minute aim therefore holds on a machine
that CI has to itself, and not under that load.

A dry run of commit ca409a8 on the otherwise idle machine took 862 s (flow
to placement 821 s, signoff function 280 s), and all seven steps passed. A
dry run of commit ab232de, the release 1.1 record, in the same way on the
idle machine took 773 s, and all seven steps passed. A dry run of commit
79a8f73, which adds the mutant check's repeat and its rule, took 837 s
beside a four-thread writing of views. All eight steps passed, and the
mutant check passed at its first run, so the repeat did not start. A dry run
of commit b5392bd, the views correction, on the otherwise idle machine took
908 s (flow to placement 879 s), and all eight steps passed. A dry run of
commit 511fa67, with revision 2 in the tree, from a clean clone with an
empty HOME beside a 12-thread detailed route took 601 s (flow to placement
582 s, signoff function 438 s), and all eight steps passed. A dry run of
commit 74cbc46 in the same way beside a 12-thread flow run took 478 s (flow
to placement 474 s, signoff function 212 s), and all eight steps passed. A
dry run of commit c86853f on the otherwise idle machine took 423 s (flow to
placement 411 s, signoff function 197 s), and all eight steps passed.

10 Rule 12 Cases
----------------

Rule 12 (tREFI) follows the refresh of each bank index (Ammolite-DTE
Interface Specification, section 3.2), and the ID register reads 0x44544502,
which marks revision 2. The reference model judges rule 12 in this way, and
the second part of the multibank run holds the directed refresh cases of
this section. The function checks of section 5 cover revision 2 as a whole.

10.1 Model and Runs
~~~~~~~~~~~~~~~~~~~

The reference model keeps, for each subchannel and rank, the last REFab
(stamp A) and the last REFsb of each index (stamp B_i) as full timestamps.
A stamp is valid when it was taken since mc_rst_n and fewer than three
multiples of 2^14 lie among the cycle counts t_s + 2 to t + 1. Index i is
overdue when neither valid stamp is within T_REFI_MAX and one of them is
beyond it. A REFsb sets bit 12 when its own index is overdue and a REFab when
any index of its rank is, with no bound at 2^14. The record former treats
bit 12 as any other violation, so the command forms an error record on a
traced subchannel and rank, is not predicted and moves the expected refresh
index unless it is filtered, and its stamp is updated by the update step as
for any refresh.

Every ID read of the testbench expects 0x44544502 (the reset values of the
registers run, the first access after an apb_clk reset in the resets run, the
scan_clk run and the end of the refresh cases). Apart from these reads, only
the refresh cases tell revision 2 from revision 1 (section 10.4).

Sign-off allows a testbench at most twelve runs, and the bench has twelve
without the refresh cases. With a thirteenth run in ``design.json`` the design
check of sign-off fails with "bench/runs: 13 runs (at most 12)". The refresh
cases, which include those of the Rule 12 Review (Ammolite-DTE Design
Review, section 3), therefore form the second part of the multibank run,
which covers the all-bank and same-bank commands. After its own sequences the
run settles the stream, checks the counters and resets mc_clk, so that the
refresh cases start from stamps that are all invalid and timestamps from 0.
The run spans 84,157 mc_clk cycles, and its watchdog is 160 us.

10.2 Checks of Each Case
~~~~~~~~~~~~~~~~~~~~~~~~

Each refresh case is one command, given with the verdict of rule 12 and the
outcome that the policy in force gives it (error record, command record,
predicted or filtered). After each group of cases the stream is settled and
every case is checked as below, in addition to the record-by-record and
cycle-by-cycle comparison that the bench makes throughout.

===================  ==============================================================
Check                Expectation
===================  ==============================================================
reference model      violation bitmap 0x1000 for a flagged case and 0 otherwise,
                     and the written outcome
decoded record       ERR with bitmap 0x1000, or CMD, with the command's code, rank
                     and index, and no record for a predicted or filtered case
trig_out[0]          1 four edges after the command exactly when a case of that
                     cycle, on either subchannel, is flagged
counters             COUNT_COMMAND0 and 1, COUNT_PREDICTED0 and 1 and COUNT_ERROR
                     against the tally of the cases of the reset epoch, which are
                     its only commands, then COUNT_RECORD, COUNT_LOSS,
                     COUNT_PACKET and STATUS against the reference
===================  ==============================================================

Trigger definition 0 keeps its reset value in every case, so it fires on any
violation, and the other three are disabled.

10.3 Directed Cases
~~~~~~~~~~~~~~~~~~~

The cases run in three mc_clk reset epochs. The first keeps the reset
timing, with T_REFI_MAX at 12,480, T_RFC at 236 and T_RFCSB at 104, and
places each command at a fixed timestamp from the reset. The cases of the
first epoch are listed below, by subchannel and rank. The distance d is
given against the stamp that decides the case, and the last column shows
whether the testbench fails on the case when it runs on the revision 1 RTL
(section 10.4).

=================  =========  ========================================================  ======  ==========
Subchannel, rank   Time       Case                                                      Bit 12  Revision 1
=================  =========  ========================================================  ======  ==========
0, 0               12,700     REFsb of index 1, last at 100, no REFab, no command at    set     fails
                              12,699 or 12,701 (d = 12,600)
0, 0               14,000     REFab, no REFab before, index 2 last at 1,000 and         set     fails
                              indices 0 and 1 near
0, 0               26,480     REFsb of index 2, d = 12,480 against A, B late            clear   passes
0, 0               26,481     REFsb of index 0, d = 12,481 against A, B late            set     fails
0, 0               30,383     REFab, d = 2^14 - 1 against A                             set     passes
0, 0               46,767     REFab, d = 2^14 against A                                 set     fails
0, 0               65,541     REFsb of index 3, never refreshed by REFsb, d = 18,774    set     fails
                              against A
0, 1               48,769     REFsb, d = 32,769, t_s + 2 = 16,002 (valid)               set     fails
0, 1               49,151     REFsb, d = 32,769, t_s + 2 = 2^14 (invalid)               clear   passes
0, 1               65,532     REFsb, d = 49,151, t_s + 2 = 16,383 (invalid)             clear   passes
0, 1               65,536     REFsb, d = 49,152 (invalid)                               clear   passes
1, 0               13,200     REFab at 200, REFsb of every index every 3,120 cycles,    clear   fails
                              REFab at 13,200 (d = 13,000 against A, 520 against B)
1, 0               33,200     REFab, d = 20,000 against A                               set     fails
1, 0               50,000     REFsb, A late, B invalid at d = 37,319                    set     fails
1, 1               15,480     REFsb, d = 12,480 against B                               clear   passes
1, 1               16,383     REFsb, d = 14,383 against B                               set     fails
1, 1               25,000     REFsb of index 3, last at 5,000, no REFab (d = 20,000)    set     fails
1, 1               27,961     REFsb, d = 12,481 against B                               set     fails
1, 1               40,440     REFsb, d = 12,479 against B                               clear   passes
1, 1               41,383     REFsb, d = 2^14 - 1 against B                             set     fails
1, 1               49,150     REFsb, d = 32,768, t_s + 2 = 2^14 (valid)                 set     fails
1, 1               56,824     REFsb, d = 2^14 against B                                 set     fails
1, 1               65,534     REFsb, d = 49,151, t_s + 2 = 2^14 + 1 (valid)             set     fails
1, 1               65,540     REFsb, d = 24,157 against B, 2^16 cycles after mc_rst_n   set     fails
=================  =========  ========================================================  ======  ==========

The rows at 12,700 and 40,440 are the cases of DR-E1 (Ammolite-DTE Design
Review, section 3), the row at 25,000 is that of DR-E2, and the rows at
14,000 and 13,200 are sequences (a) and (b) of DR-E3, with REFab of (b) at
200 in place of 0. The first REFsb of each index and the REFsb of the
3,120-cycle sequence are cases as well (clear, command records). At 16,382 both subchannels take a
REFsb in the same cycle. The REFsb at 65,540 and 65,541 also meet a stamp
that was never loaded since mc_rst_n (A and B_3) and whose distance modulo
2^16 is a few cycles, which must count as no refresh.

The second epoch sets T_REFI_MAX to 200, T_RFC to 20 and T_RFCSB to 10, and
runs the sequence below on each of the four subchannel and rank pairs at once,
from a time x (x + 5 for subchannel 0 rank 1 and subchannel 1 rank 0).

=========  ============================================================  ======  ==========
Time       Case                                                          Bit 12  Revision 1
=========  ============================================================  ======  ==========
x          REFab, first since the reset (predicted)                      clear   passes
x + 50     REFsb of indices 0 to 3 at x + 50, 60, 100 and 110, A near    clear   passes
x + 250    REFsb of index 0, d = 200 against B, A late                   clear   passes
x + 261    REFsb of index 1, d = 201 against B, A late                   set     fails
x + 275    REFab, A late, every index near by REFsb (predicted)          clear   fails
x + 300    REFsb of index 2, A near                                      clear   passes
x + 475    REFsb of index 0, d = 200 against A, B late                   clear   passes
x + 476    REFsb of index 1, d = 201 against A, B late                   set     fails
x + 490    REFsb of index 3, A and B late                                set     fails
x + 520    REFab, A late, index 2 alone overdue                          set     passes
x + 720    REFab, d = 200 against A (predicted)                          clear   passes
x + 921    REFab, d = 201 against A                                      set     passes
=========  ============================================================  ======  ==========

The same epoch then pairs the subchannels on rank 0 in the same cycle, with
stamps of one subchannel late where those of the other are near. Its twelve
cases include an overdue REFsb beside a legal REFsb, an overdue REFab beside
a legal REFsb, a legal REFsb beside an overdue REFab and an overdue REFsb
beside a predicted REFab. A REFsb of each subchannel after these pairs must
still be overdue, although the other subchannel refreshed the same rank and
index just before. On revision 1 the four overdue REFsb are missed, and with
them trig_out[0] in their cycles.

With POLICY at 0x000000D6 (trace disabled for subchannel 0 rank 1), an
overdue REFsb and an overdue REFab of that rank form no record, add nothing
to COUNT_ERROR and still pulse trig_out[0], and a legal REFsb forms none
either. An overdue REFsb of subchannel 1 rank 1 in the same cycle as the
legal one is recorded. Revision 1 misses both REFsb.

With POLICY at 0x000000FA (REFsb predicted in index order), an overdue REFsb
of the expected index 0 forms an error record and is not predicted, and the
REFsb of indices 1 and 2 that follow a REFab are predicted, which shows that
the expected index moved on at the error. Revision 1 predicts the first
REFsb.

The third epoch starts from an mc_clk reset with T_REFI_MAX at 200. On each
subchannel and rank, REFsb of indices 0 to 2 and a REFab are the first
refreshes since the reset and are clear, although the stamps of the second
epoch would be late by then. A REFsb of index 3 at d = 201 after that REFab is
set (revision 1 fails). The ID register is read last.

10.4 Runs
~~~~~~~~~

The runs below check that the refresh cases detect the revision 1 rule.
Each was built by Verilator 5.046 with the options of the Makefile's bench
build, at ``-j 4``, and every run of the ``design.json`` list was started
with ``+period_ns=1.25``. The revision 1 RTL and testbench are those of
commit 7dc2d27, and the revision 2 RTL and testbench those of commit
6fb0335, whose rule 12 term, ID value and refresh cases are the tree's. The
results are given below.

=========================  =========================  ====================================================
Testbench                  RTL                        Result
=========================  =========================  ====================================================
revision 1, 7dc2d27        revision 1, 7dc2d27        12 of 12 runs pass
revision 2, 6fb0335        revision 1, 7dc2d27        resets and registers fail on the ID read
                                                      (0x44544501), multibank fails 47 of its 152
                                                      refresh cases and the ID read (201 failures with
                                                      ``+print_limit=100000``), and the other 9 runs pass
revision 2, 6fb0335        revision 2, 6fb0335        12 of 12 runs pass
=========================  =========================  ====================================================

On revision 1 the multibank run fails on every case that the tables above
mark, on its decoded record (or the missing record of a predicted one) and on
trig_out[0], and on the counters after each group. Its DR-4 sequences pass,
as do all cases that revision 1 judges the same way. No case fails on the
revision 2 RTL. The testbench of the tree also holds the trace decoding cases
of section 3.1, and it passes all twelve runs on the RTL of the tree
(section 5.2).

10.5 Mutants of the Rule 12 Term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw of section 5.2 places nine mutants in ``dte_rank_timing`` (in the
age counts, the clock gates, the decode and the timing checks) and all are
caught, but none lies in the rule 12 term. Twelve single changes were
therefore made by hand in that term, each built into its own copy of the
revision 2 RTL, and the multibank run failed on every one. They are listed
below. No branch of ``dte_rank_timing`` or ``dte_regs`` is left unreached
(section 5.1).

======  ================================================================  ===========================================
Number  Change                                                            First case that fails
======  ================================================================  ===========================================
1       ``beyond`` takes d >= T_REFI_MAX as late                          REFsb at d = 12,480 against B
2       A counts as near without its age check                            REFsb at 65,540, 2^16 after mc_rst_n
3       B counts as late without its age check                            REFsb at 16,000, first of its rank
4       an index is overdue only through a late B                         REFsb, A late, B invalid
5       REFab takes the index of its own address field                    REFab at 14,000
6       an index is overdue even when A is near                           REFsb at d = 12,480 against A
7       B is taken from rank 0 for both ranks                             REFsb at d = 14,383 on rank 1
8       B counts as near without its age check                            REFsb of index 3 at 65,541, never REFsb
9       A counts as late without its age check                            REFsb at 16,000, first of its rank
10      REFsb takes index 0 in place of its own                           REFsb at 12,700
11      A is taken from rank 0 for both ranks                             REFsb at d = 14,383 on rank 1
12      REFsb sets no bit 12 (the revision 1 rule for REFsb)              REFsb at 12,700
======  ================================================================  ===========================================
