Ammolite-DTE Design Review
==========================

1 Plan Review
-------------

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it. The findings are listed below with the fix
now in the Ammolite-DTE Design Plan and the run that covers each.

=====  ============================================  ========  ============================================  ================================
Case   Failing case                                  Severity  Fix                                           Cover
=====  ============================================  ========  ============================================  ================================
DR-1   With m_axis_tready low and the FIFO full,     high      The FIFO is reset as one unit. Writes stay    +test=backpressure,
       mc_rst_n clears only the write pointer. The             blocked until the read side reports clear,    +test=resets
       write side overwrites unread packets, stale             and the trc side holds a whole packet in its
       packets go out with no loss record, and a               output register.
       packet can lose its second beat.
DR-2   A bank written once and then only opened,     high      At each write-back a field 2^14 or more       +test=history
       read and precharged keeps a write time that             cycles old, or any field of an expired
       is never refreshed. Past 2^16 cycles it                 bank, is rewritten as exactly 2^14 cycles
       wraps, and a PRE gets a false tWR error.                old. A 2-bit age count marks a bank expired,
       After reset the checks trust random words.              and counts leave reset expired.
DR-3   mc_rst_n alone with a bank open at row        high      Reset makes every bank unknown. An unknown    +test=resets
       0x1A2B: the cleared shadow takes the next               bank gets no prediction and no state or
       RD as a read of a closed bank, a false                  history check, its column commands carry a
       error, and the record cannot name the row.              row-unknown mark, and it becomes known at
                                                               its next ACT, PRE or refresh.
DR-4   PREab of rank 0 at cycle 100, ACT to bank 9   high      dte_rank_timing keeps per rank and index the  +test=multibank
       at cycle 105 with tRP of 13: bank 9's own               ACT, PRE, read, write, PREsb and REFsb
       history holds a PRE from cycle 40 and                   times, and per rank the PREab and REFab
       passes. PREpb then REFab, PREsb and REFsb               times. Per-bank checks take the later of
       are missed the same way.                                the bank's and the rank's time.
DR-5   Both subchannels send a violating ACT every   high      A violating command forms one error record    +test=loss
       cycle. Command and error records make four              that carries the command and its bitmap, so
       records per cycle against two out, the                  a subchannel forms at most one record per
       windows fill in 8 cycles, and the drops                 cycle. A record that finds its window full
       have no loss record while the buffer has                is dropped and counted, whatever the buffer
       room.                                                   holds.
DR-6   Under open page a RD to bank 4 is recorded,   medium    A POLICY write resynchronizes: a SYNC with    +test=policy
       then closed page is written. A PRE to bank              the new policy word, and every bank's next
       4 is predicted and counted while the                    command recorded in full.
       decoder still applies open-page rules.
DR-7   Closed page, banks b and c open and read:     medium    Each record carries pending PRE and ACT       +test=flags
       PRE b, ACT b, RD b, RD c and PRE c, ACT c,              flags for its own bank, and predicted
       RD b, RD c give the same records with one               refreshes are counted per rank.
       count.
DR-8   The history strip was 10 um for a 12.36 um    medium    Strip edges follow from the macro widths and  floorplan check in CI and
       macro with halos, and the trace buffer strip            halos: history 48.0 to 60.4 um, trace         placed layout
       35 um for 37.44 um.                                     buffer 120.4 to 157.8 um, die still 1.6:1.
DR-9   Window select, 32-bit delta, length, fit      medium    The packer has two stages, with deltas,       placed timing at SS in the
       test, unit offsets and a 17-way shifter in              lengths and offsets registered before the     trial netlist run
       one cycle come to about 1.3 to 1.4 ns at SS.            shift.
DR-10  The far east sinks lie about 244 um from      medium    A buffered trunk takes mc_clk to a root near  insertion-delay measurement
       the west clock pin. With the scan mux, ICGs             the die centre, and the tree is built from    of the first full pass
       and 5% OCV the insertion estimate is 320 to             there with M5 clock wire RC and LVT buffers.
       380 ps against 350 ps.
DR-11  With no divergent command for 2^32 cycles     medium    A SYNC after every 2^16 idle cycles (the      +test=idle, +test=resets
       the absolute time aliases and a refresh                 plan allows 2^20), a REFCNT record when a
       count overflows. A gated flop whose enable              count saturates, and every clock gate's
       leaves out the reset keeps its value                    enable includes its domain's reset.
       through a synchronous reset.
DR-12  "Written from C3 at edge 3" lets the write    low       The write port is driven from C2 and samples  history_pipeline model,
       land at edge 4, and a same-bank command                 it at edge 3, C3 keeps a copy for the read    +test=bypass
       three cycles later reads a stale word with              at that edge, and the bypass order is C2,
       no bypass source.                                       C3, macro.
=====  ============================================  ========  ============================================  ================================

2 Second Reading
----------------

A second reading of the plan worked six more cases through it. Each is listed
below with its outcome. Section titles refer to the Ammolite-DTE Interface
Specification.

=====  ============================================  ========  ============================================  ================================
Case   Failing case                                  Outcome   Fix                                           Cover
=====  ============================================  ========  ============================================  ================================
S-1    After a loss or a reset, a PRE and then an    fixed     Each bank has a row sent flag, and an ACT is  +test=loss, +test=resets
       ACT to the stored row is predicted and                  predicted only while it is set (Bank state
       suppressed, although the decoder never                  and Prediction).
       received that row.
S-2    PREsb and REFsb checked against the whole     fixed     ACT, PRE, read and write times are kept per   +test=multibank
       rank raise false errors on other bank                   rank and bank index, with a separate last
       indices, and there is no separate PREab                 PREab per rank (Checks).
       time.
S-3    After trc_rst_n up to 256 packets that the    fixed     trc_rst_n flushes the windows, packer and     +test=resets
       decoder cannot place precede the loss                   trace buffer, and the stream restarts with a
       record.                                                 SYNC with reasons flush and loss (Reset
                                                               policy).
S-4    A bypassed word still reads the bank's age    fixed     A word taken from C2 or C3 counts as age 0    +test=bypass
       count as expired, so a tRCD violation one               in the checks and in the merge.
       cycle after the ACT is missed.
S-5    mc_rst_n clears the FIFO storage while the    fixed     The FIFO storage is never reset, and writes   +test=resets
       trc side can still read it.                             are blocked from the start of an mc reset
                                                               until the read side reports clear.
S-6    The plan both clears and completes a packet   settled   trc_rst_n truncates the packet and the        +test=resets
       that trc_rst_n interrupts.                              receiver discards an unfinished packet. The
                                                               completion guarantee holds for mc_rst_n and
                                                               apb_rst_n only (Reset policy).
=====  ============================================  ========  ============================================  ================================

3 Rule 12 Review
----------------

The change of rule 12 in revision 2 (Ammolite-DTE Design Plan, section 13)
was reviewed in the same way, against the requirements, the plan and the
released specification and RTL of the rank timing, record and register
units. The findings are listed below.

=====  ============================================  ========  ============================================  ================================
Case   Failing case                                  Severity  Fix                                           Cover
=====  ============================================  ========  ============================================  ================================
DR-E1  Rank 0, T_REFI_MAX 12,480, no REFab. REFsb    high      The term is built from the registers that     equivalence of the layout
       of index 1 at t = 100 and at t = 12,700,                feed the old term (shadow_valid, the          against its RTL,
       nothing at 12,699 or 12,701. A term built               shadow command's op, rank and bank,           +test=multibank cases at
       from the check-stage valid and op forms bit             shadow_time), gated by shadow_valid as the    d = T_REFI_MAX and
       12 from the empty slot of t = 12,699, and               check-stage register loads.                   T_REFI_MAX + 1
       one edge later stamp B holds 12,700, so the
       error is never recorded. Reading the time
       two cycles ahead flags a legal REFsb at
       d = 12,479.
DR-E2  T_REFI_MAX 12,480, rank 1, index 3, no        high      A valid stamp with d greater than             +test=multibank cases at
       REFab. REFsb at t = 5,000 and the next of               T_REFI_MAX is late, with no 2^14 bound, for   d = 2^14 - 1, 2^14, 20,000 and
       index 3 at t = 25,000 (d = 20,000). The                 REFsb and REFab. The specification gives      at the validity bound and one
       overdue test requires d < 2^14, so nothing              the exact age up to which a stamp stays       cycle past it
       is recorded, and REFab has the same hole.               valid (Interface Specification, 3.2).
DR-E3  (a) REFsb only, index 2 last refreshed at     medium    Rule 12 is judged per bank index from A and   +test=multibank, both
       t = 1,000, a switch to REFab at t = 14,000.             B_i. A REFsb takes its own index and a REFab  sequences with the record and
       The REFab sees no valid REFab stamp and                 the OR of the four indices of its rank.       trig_out[0]
       records nothing. (b) REFab at t = 0, REFsb
       of every index every 3,120 cycles, REFab at
       t = 13,000: bit 12 is set although no bank
       went 3,120 cycles without refresh.
DR-E4  Sign-off runs the revision 1 bench on the     low       The reference model and testbench changes     bench and mutant checks of the
       changed RTL. Its ID read expects                        go in with the RTL, with directed cases       sign-off configuration
       0x44544501, the model sets bit 12 for REFab             for every row above, both ranks and
       only, and no directed case reaches the new              subchannels, a disabled trace enable and the
       term, so its mutants survive.                           ID read.
=====  ============================================  ========  ============================================  ================================
