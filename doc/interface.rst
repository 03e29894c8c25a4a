Ammolite-DTE Interface Specification
====================================

Ammolite-DTE observes the decoded command stream of one DDR5 channel and
writes a compressed trace of it to a 128-bit AXI4-Stream. This document gives
what is seen at the ports and in the registers, in enough detail to build a
reference model and a decoder of the trace from it. The block structure,
clocking and floorplan are in the Ammolite-DTE Design Plan.

1 Ports
-------

1.1 Port list
~~~~~~~~~~~~~

The ports are listed below. Every input is sampled on the rising edge of its
clock, and every output changes only after the rising edge of its clock.

=====================  =====  ====  ========  =================================================
Port                   Dir    Bits  Clock     Function
=====================  =====  ====  ========  =================================================
mc_clk                 in     1     \-        main clock, 800 MHz
mc_rst_n               in     1     \-        mc_clk domain reset, active low
cmdS_valid             in     1     mc_clk    a command is present on subchannel S (S = 0, 1)
cmdS_op                in     4     mc_clk    command code (section 2.1)
cmdS_rank              in     1     mc_clk    rank
cmdS_bg                in     3     mc_clk    bank group
cmdS_bank              in     2     mc_clk    bank index within the bank group
cmdS_row               in     18    mc_clk    row address (ACT)
cmdS_col               in     11    mc_clk    column address (RD, RDA, WR, WRA)
trig_out               out    4     mc_clk    trigger pulses (section 6)
trc_clk                in     1     \-        trace clock, 500 MHz
trc_rst_n              in     1     \-        trc_clk domain reset, active low
m_axis_tdata           out    128   trc_clk   stream data
m_axis_tvalid          out    1     trc_clk   stream data valid
m_axis_tlast           out    1     trc_clk   last beat of a packet
m_axis_tready          in     1     trc_clk   stream receiver ready
apb_clk                in     1     \-        register bus clock, 100 MHz
apb_rst_n              in     1     \-        apb_clk domain reset, active low
apb_psel               in     1     apb_clk   APB3 select
apb_penable            in     1     apb_clk   APB3 enable
apb_pwrite             in     1     apb_clk   APB3 write
apb_paddr              in     12    apb_clk   APB3 byte address
apb_pwdata             in     32    apb_clk   APB3 write data
apb_prdata             out    32    apb_clk   APB3 read data
apb_pready             out    1     apb_clk   APB3 ready
apb_pslverr            out    1     apb_clk   APB3 error
scan_clk               in     1     \-        scan shift clock, 100 MHz
scan_mode              in     1     \-        1 selects scan_clk on every clock root
scan_en                in     1     scan_clk  1 shifts the scan chains
scan_in                in     16    scan_clk  scan chain inputs
scan_out               out    16    scan_clk  scan chain outputs
=====================  =====  ====  ========  =================================================

In functional use scan_mode and scan_en are held at 0. The three functional
clocks are asynchronous to each other, and each must run while its reset is
asserted. apb_clk may stop between accesses, and trc_clk while no reset is
asserted, which stalls the stream as m_axis_tready = 0 does.

1.2 Command port
~~~~~~~~~~~~~~~~

The command port has no ready signal. A command is taken at every rising edge
of mc_clk at which cmdS_valid is 1, and the encoder never stalls the
controller. Both subchannels may carry a command in every cycle. The fields
that a command code does not use (row for a column command, for example) are
ignored by the bank state, the prediction and the checks, and records and
triggers carry bg and bank as taken.

1.3 Stream port
~~~~~~~~~~~~~~~

The stream follows AXI4-Stream. A beat is transferred at a rising edge of
trc_clk at which m_axis_tvalid and m_axis_tready are both 1. Once
m_axis_tvalid is 1 it stays 1, with m_axis_tdata and m_axis_tlast unchanged,
until the beat is transferred, except when trc_rst_n is asserted. Each packet
is two beats, and m_axis_tlast is 1 on the second. TKEEP, TSTRB, TID and
TDEST are not provided.

2 Commands and Bank State
-------------------------

2.1 Command codes
~~~~~~~~~~~~~~~~~

The command codes are listed below. A bank is addressed by rank, bank group
and bank index, which together form the 6-bit bank address
{rank, bg, bank}, so a subchannel has 64 banks.

=====  =======  ==================================================================
Code   Command  Banks named
=====  =======  ==================================================================
0      ACT      the addressed bank
1      RD       the addressed bank
2      RDA      the addressed bank, which is closed after the read
3      WR       the addressed bank
4      WRA      the addressed bank, which is closed after the write
5      PREpb    the addressed bank
6      PREsb    bank index cmdS_bank in every bank group of the rank
7      PREab    every bank of the rank
8      REFab    every bank of the rank
9      REFsb    bank index cmdS_bank in every bank group of the rank
10-15  other    none; recorded with its code and bank address, and carries its rank's refresh count
=====  =======  ==================================================================

2.2 Bank state
~~~~~~~~~~~~~~

The encoder keeps the state of each of the 128 banks. A bank is unknown,
closed, or open at a row. The state changes as follows, in the cycle in which
the command is taken, so that the next command to the bank sees the change.

=================  =================================================================
Command            New state of each bank named
=================  =================================================================
ACT                open at the command's row, not accessed
RD, WR             unchanged, and accessed if the bank is open
RDA, WRA           closed (an unknown bank becomes closed)
PREpb, PREsb,      closed
PREab
REFab, REFsb       closed
other              unchanged
=================  =================================================================

After mc_rst_n every bank is unknown. An unknown bank becomes known at its
next ACT, PRE of any kind, RDA, WRA or refresh. The stored row of a bank is
the row of its last ACT, and stays after the bank is closed.

Each bank also has two flags that decide what a record must carry:

- row sent: the stored row has reached the stream. It is set when a record
  carries the bank's row, and cleared by an ACT that forms no record and is
  not predicted (a filtered ACT), by mc_rst_n, and at every resynchronization
  (section 4.6).
- full: the bank's next record must carry everything that the decoder needs.
  It is set for every bank by mc_rst_n and at every resynchronization, and
  cleared when a single-bank command of the bank forms a record.

2.3 Prediction
~~~~~~~~~~~~~~

A command that the programmed policy predicts is only counted, and forms no
record. A command is predicted when tracing is enabled for its subchannel and
rank, the command breaks no rule of section 3, and one of the conditions below
holds. An ACT or PREpb is predicted only if its bank is known and the bank's
full flag is clear. A refresh does not depend on the state of the bank that
its address fields name.

- ACT, with act_predict set, to a closed bank whose row sent flag is set and
  whose stored row equals the command's row.
- PREpb, with closed_page set, to an open bank that has been accessed since
  its ACT.
- REFab, with refresh_predict equal to 1.
- REFsb, with refresh_predict equal to 2, whose bank index equals the rank's
  expected refresh index. The expected index of a rank becomes (b + 1) mod 4,
  where b is the bank index of that REFsb, after every REFsb of the rank that
  is predicted, recorded or in breach of a rule. A REFsb of a disabled
  subchannel and rank (a filtered REFsb, section 2.4) leaves it unchanged, so
  the index follows the trace alone. It is set to 0 by mc_rst_n and at every
  resynchronization after a loss or a flush. A policy resynchronization keeps
  it.

A refresh is not predicted while its rank's refresh count is not 0 and holds
refreshes of the other kind (after a policy write), so one count never mixes
REFab and REFsb.

RD, WR, RDA, WRA, PREsb, PREab and other commands are never predicted.
A predicted ACT or PREpb sets the bank's pending ACT or PRE flag, which the
next record of that bank carries and clears. A record of PREsb, PREab, REFsb
or REFab also carries and clears the pending ACT flags of every bank that it
names (section 4.3), and leaves their pending PRE flags. At most one of each
can occur between two records of a bank. A pending PRE carried by a
single-bank record therefore took place before every multi-bank record that
named the bank since the bank's previous single-bank record, and a pending
ACT took place after all of them. A predicted refresh adds one to its rank's
refresh count, which the next command or error record of that rank carries
and clears, except a record of PREab or REFab. When a predicted refresh
brings a count to 255, a refresh count record is formed in that cycle instead
of adding it to the count, the count is cleared, and the refresh still counts
as predicted. Pending
flags and refresh counts are cleared by a resynchronization after a loss or a
flush, and are kept through a policy resynchronization.

2.4 Filters
~~~~~~~~~~~

Each subchannel and rank has a trace enable in the policy word. A command of
a disabled subchannel and rank forms no record, is not predicted, and is not
counted as predicted, but it updates the bank state and the timing history,
and it can still fire a trigger.

3 Legality Rules
----------------

3.1 Checks
~~~~~~~~~~

Every command is checked against the timing parameters, which are given in
mc_clk cycles. The distance d of two commands is the difference of their
timestamps. A rule is broken when d is less than its parameter, except for
tREFI, which section 3.2 defines on its own. A command breaks a rule only
against a command of the same subchannel taken since mc_rst_n, and except for
tREFI never against one taken 2^14 or more cycles earlier. A violating
command still changes the state as if it were legal.

The rules are listed below, with the bit that each sets in the violation
bitmap. "Bank" is the addressed bank, "index" its bank index, "group" its bank
group and "rank" its rank.

===  ======  ================  ===================================================================
Bit  Rule    Command checked   Earlier command
===  ======  ================  ===================================================================
0    state   ACT               the bank is open
0    state   RD, RDA, WR, WRA  the bank is closed
0    state   REFab             any bank of the rank is open
0    state   REFsb             any bank of that index in the rank is open
1    tRCD    RD, RDA, WR, WRA  last ACT to the bank
2    tRP     ACT               last PREpb to the bank, last PREsb of the index, last PREab of the rank
2    tRP     REFab             last PRE of any kind to any bank of the rank
2    tRP     REFsb             last PRE of any kind to any bank of the index in the rank
3    tRAS    PREpb             last ACT to the bank, if the bank is open
3    tRAS    PREsb             last ACT to any bank of the index in the rank
3    tRAS    PREab             last ACT to any bank of the rank
4    tRC     ACT               last ACT to the bank
5    tRRD    ACT               last ACT in the same group and rank (tRRD_L), in any other group of the rank (tRRD_S)
6    tFAW    ACT               the fourth most recent ACT of the rank
7    tCCD    RD, RDA, WR, WRA  last column command in the same group and rank (tCCD_L), in any other group of the rank (tCCD_S)
8    tWTR    RD, RDA           last WR or WRA in the same group and rank (tWTR_L), in any other group of the rank (tWTR_S)
9    tRTP    PREpb             last RD or RDA to the bank, if the bank is open
9    tRTP    PREsb, PREab      last RD or RDA to any bank of the index (PREsb) or rank (PREab)
10   tWR     PREpb             last WR or WRA to the bank, if the bank is open
10   tWR     PREsb, PREab      last WR or WRA to any bank of the index (PREsb) or rank (PREab)
11   tRFC    ACT               last REFab of the rank (tRFC), last REFsb of the index (tRFCsb)
11   tRFC    REFab             last REFab of the rank (tRFC), last REFsb of any index of the rank (tRFCsb)
11   tRFC    REFsb             last REFab of the rank (tRFC), last REFsb of the same index (tRFCsb)
12   tREFI   REFab             latest refresh of each bank index of the rank (section 3.2)
12   tREFI   REFsb             latest refresh of the same index (section 3.2)
===  ======  ================  ===================================================================

The state rules and the rules that name "the bank" (the per-bank history)
apply only to a known bank. The rules that name a rank, group or index apply
to every command. An auto-precharge (RDA, WRA) is not timed, so an ACT after
RDA or WRA is held to tRC only. Bits 13 to 15 are always 0.

3.2 Refresh interval
~~~~~~~~~~~~~~~~~~~~

Rule 12 follows the refresh of each bank index i (0 to 3) of a rank. Two
earlier commands refresh index i: the last REFab of the rank (stamp A) and
the last REFsb of index i in the rank (stamp B_i). The rule uses each stamp
only while it is valid, and then with its exact distance d.

A stamp is valid when it was taken since mc_rst_n and fewer than three
multiples of 2^14 lie among the cycle counts t_s + 2 to t + 1, where t_s is
its timestamp, t is the timestamp of the command checked, and the cycle count
is the mc_clk cycle number that timestamps are taken from. The two cycles of
offset are the pipeline's, from command capture to the checks. It follows
that a stamp is valid for every d up to 2^15 (32,768) and invalid for every d
of 3 x 2^14 (49,152) or more. In between it depends on the phase. A stamp at
d = 32,769, for example, is invalid exactly when t_s + 2 is a multiple of
2^14, and a stamp at d = 49,151 is valid exactly when t_s + 2 is one more
than a multiple of 2^14. An invalid stamp counts as no refresh.

A valid stamp is near when d is at most T_REFI_MAX and late when d is greater.
Index i is overdue when neither A nor B_i is near and at least one of them is
late. The index is therefore judged by its later refresh, and an index that
has not been refreshed since mc_rst_n, or only longer ago than the validity
bound, is never overdue. A REFsb sets bit 12 when its own index is overdue,
and a REFab when any index of its rank is overdue. The command then forms an
error record as section 3.3 gives, is neither predicted nor counted, still
advances the rank's expected refresh index unless it is filtered (section
2.3), and still updates its own stamp.
The check uses the stamps as they stand before the command, and the stamps
of one subchannel are not changed by the other.

Revision 1 of the block (ID 0x44544501) checks rule 12 on REFab alone: a REFab
sets bit 12 when the last REFab of its rank was taken since mc_rst_n, less
than 2^14 cycles earlier and at d greater than T_REFI_MAX. It ignores REFsb
for this rule. Revision 2 (ID 0x44544502) is the rule above. Revision 1
also differs in two rules of the trace. A filtered REFsb moves its rank's
expected refresh index (section 2.3), and a loss or flush SYNC that merges
into a waiting policy SYNC keeps the policy SYNC's earlier time, with the
records dropped from that time on counted by the next SYNC (section 4.6).

3.3 Error records and triggers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command that breaks any rule forms an error record, which carries the
command and its violation bitmap, whether or not it would have been
predicted. A subchannel therefore forms at most one record per cycle. A
command of a disabled subchannel and rank forms no error record and is not
counted in COUNT_ERROR, but fires its triggers.

4 Trace Format
--------------

4.1 Units and packets
~~~~~~~~~~~~~~~~~~~~~

The trace is a sequence of 16-bit units. A record is 1 to 8 units long and
never straddles a packet. A packet is 16 units (256 bits), with unit k in bits
16k+15 to 16k. The first beat of a packet carries bits 127 to 0 (units 0 to
7), and the second beat, with m_axis_tlast, carries bits 255 to 128. A record
that does not fit in the open packet closes it, and the rest of that packet is
filled with zero units (PAD). The open packet is also closed when it holds at
least one record and no record has been added to it for IDLE_CLOSE cycles.

4.2 Header unit
~~~~~~~~~~~~~~~

Unit 0 of every record is its header. Bits 15 to 12 give the record type, and
bits 11 to 9 give the record's length in units minus one. A zero unit where a
header is expected is padding, and the rest of the packet is padding too.

====  =========  ==============================================
Type  Record     Use
====  =========  ==============================================
0     PAD        fills the rest of a packet
1     CMD        one command
2     ERR        one command that broke a rule, with its bitmap
3     SYNC       absolute time, policy and loss
4     REFCNT     saturated refresh count of one rank
====  =========  ==============================================

4.3 Command and error records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CMD and ERR records have the same layout, and an ERR record adds its
violation bitmap as the last unit. The header and the second unit are always
present, and the optional units follow in the order of the table.

=========================  ========  ===========================================================
Unit                       Bits      Field
=========================  ========  ===========================================================
0 header                   15:12     type (1 CMD, 2 ERR)
\                          11:9      length - 1
\                          8         subchannel
\                          7:4       command code
\                          3         has_long: a long delta unit follows
\                          2         has_row: a row unit follows
\                          1         has_col: an address unit follows
\                          0         has_refresh: a refresh count unit follows
1 bank and delta           15:10     bank address {rank, bg, bank}
\                          9         pending PRE: a predicted PREpb of this bank since its last record
\                          8         pending ACT: a predicted ACT of this bank, to the row that the
                                     trace last gave for it, since its last record
\                          7:0       delta[7:0]
long delta (has_long)      15:0      delta[23:8]
row (has_row)              15:0      row[15:0]
address (has_row or        15:14     row[17:16], 0 without has_row
has_col)                   13        row unknown: a column command to an unknown bank
\                          12:11     0
\                          10:0      column, 0 without has_col
refresh (has_refresh)      15        kind of the predicted refreshes (0 REFab, 1 REFsb)
\                          14:8      0
\                          7:0       count of predicted refreshes of the record's rank
pending (PREsb, REFsb)     7:0       bit g: pending ACT of the named bank in bank group g
\                          15:8      0
pending (PREab, REFab),    15:0      bit k of unit j: pending ACT of the bank with address
two units                            {bg, bank} = 16j + k (j = 0, 1)
violations (ERR only)      15:0      violation bitmap (section 3.1)
=========================  ========  ===========================================================

has_long is set when the delta is 256 or more. The row and address units
depend on the command:

- ACT: has_row is set, and the row is the command's row.
- RD, RDA, WR, WRA: has_col is set. has_row is also set when the bank's full
  flag is set and the bank is open, with the bank's stored row. Row unknown is
  set when the bank is unknown.
- every other command: neither is set.

The pending units are always present in records of PREsb and REFsb (one unit)
and of PREab and REFab (two units), and in no other record. In these records
bits 9 and 8 of unit 1 are 0. A CMD record is 2 to 6 units long and an ERR
record 3 to 7.

4.4 Sync record
~~~~~~~~~~~~~~~

A SYNC record carries the absolute time, and the delta of the next record
counts from it.

=========  =====  ==============================================
Unit       Bits   Field
=========  =====  ==============================================
0 header   15:12  type 3
\          11:9   4 (five units)
\          8      reason: reset
\          7      reason: loss, the SYNC of a loss resynchronization
\          6      reason: policy write
\          5      reason: idle
\          4      reason: flush after trc_rst_n
\          3:0    0
1          15:0   time[15:0]
2          15:0   time[31:16]
3          15:0   policy word, the newest written before the record formed
4          15:0   records dropped since the previous SYNC, saturating at 65535
=========  =====  ==============================================

A SYNC record is written:

- first after mc_rst_n, with reason reset and time 0;
- after a loss or a flush (section 4.6);
- after a write to POLICY (section 4.6);
- when no record has entered the stream for 2^16 cycles outside a loss
  (idle). The idle sync bounds every delta below 2^17, so the 24-bit delta
  never overflows, and it comes well within the 2^20 cycles that the plan
  allows. The loss SYNC that ends a loss gives the absolute time again.

Several reasons can be set in one record. A SYNC of another reason can also
count dropped records.

4.5 Refresh count record
~~~~~~~~~~~~~~~~~~~~~~~~

=========  =====  ==============================================
Unit       Bits   Field
=========  =====  ==============================================
0 header   15:12  type 4
\          11:9   length - 1 (1, or 2 with has_long)
\          8      subchannel
\          7      rank
\          6      kind (0 REFab, 1 REFsb)
\          3      has_long
\          5:4,   0
           2:0
1          15:8   count (255)
\          7:0    delta[7:0]
long       15:0   delta[23:8]
=========  =====  ==============================================

4.6 Order, time and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every command carries the timestamp of the cycle in which it is taken at the
port. The first cycle in which commands are taken after mc_rst_n is cycle 0
(section 7.2), and the timestamp rises by one in each cycle. Each CMD, ERR and
REFCNT record carries the difference between its timestamp and that of the
record before it in the stream, or the SYNC time before it. A record's
timestamp is that of its command, and a SYNC record's is its time field.

Records appear in the stream in timestamp order. Records with equal
timestamps appear with a SYNC first, then subchannel 0, then subchannel 1.
All records of one bank therefore appear in command order.

Each subchannel's records wait in an ordering window of WINDOW_DEPTH entries.
A record that finds its window full is dropped and counted, and loss begins.
While loss lasts, every record is dropped and counted. Loss ends when both
windows have emptied and no SYNC waits. The encoder then resynchronizes: the
full and row sent flags of every bank are set and cleared respectively,
pending flags, refresh counts and expected refresh indices are cleared, and a
SYNC record with reason loss, the count of dropped records and the timestamp
of the first command handled after the resynchronization is written. Every
record formed before the resynchronization that has not yet entered its window
is dropped and counted too. A record of the other subchannel in the cycle in
which loss begins is still stored if its window has room.

The dropped count of a SYNC covers exactly the records dropped whose
timestamps are below its time, and that no earlier SYNC has counted. A record
dropped with a timestamp at or above the time of a waiting SYNC counts for the
next SYNC. No record at or above the time of a SYNC with reason loss or flush
is missing until a later drop begins a new loss.

A write to POLICY takes effect at one cycle, from which every command is
handled with the new policy word. At that cycle the encoder resynchronizes as
above, except that pending flags, refresh counts and expected refresh indices
are kept, and a SYNC record with reason policy and that cycle's timestamp is
written. If a SYNC is already waiting, the two are merged into one: the
reasons are combined, and the earlier time and the newer policy word are
kept. The exception is a write that takes effect after a loss or flush
resynchronization and before the first command handled after it. Its SYNC is
written with its own time if it leaves first. If it still waits when the
loss or flush SYNC forms, the two are merged at the later time, that of the
first command handled after the resynchronization, and the merged SYNC counts
every record dropped before it.

A SYNC that waits when a flush begins is kept and written ahead of the flush
SYNC. A flush that begins after the reset SYNC has left the window can
discard it, and the flush SYNC then gives the absolute time.

A merged SYNC keeps the place of the earlier one, so the records behind it
can have been handled under an older policy word than the one it carries. A
decoder therefore holds every bank as unknown after a SYNC with reason reset,
loss, flush or policy, even when the trace enable of its rank is unchanged. A
record of a rank that the SYNC's policy word disables can still follow such a
SYNC, and it makes no bank of that rank known until a later SYNC enables the
rank. Every bank's next record is full after these SYNC records, so the
decoder rebuilds the state of each bank from that record. The decoder keeps
the row that the trace last gave for each bank through a SYNC with reason
policy, because a pending ACT that the bank's next record carries opened that
row.

5 Registers
-----------

5.1 Access
~~~~~~~~~~

The registers are reached through APB3 at byte addresses that are multiples
of 4. Every access has at least one wait state, because it is carried out in
the mc_clk domain (three wait states after two idle apb_clk cycles or more,
four after one, five back to back, and four for an access whose setup phase
is sampled at E + 2 after apb_rst_n, section 7.2). An access to an address
not listed below, or an access that starts while the mc_clk domain is in
reset, completes with PSLVERR = 1, no effect and PRDATA = 0. An access whose
setup phase is sampled at the fourth rising edge of apb_clk after mc_rst_n is
released at the pin, or later, is served, and an earlier one can still end
with PSLVERR. An access whose transfer into the mc_clk domain finished before
the reset began can complete without an error, with data from before the
reset. Writes to read-only registers are ignored without an error. Bits
not listed read as 0 and ignore writes.

5.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed below. Timing parameters are in mc_clk cycles, and
their reset values fit DDR5-6400.

===========  ====================  ======  ============  =================================================
Address      Register              Access  Reset         Fields
===========  ====================  ======  ============  =================================================
0x000        ID                    RO      0x44544502    identification, revision 2 (section 3.2)
0x004        POLICY                RW      0x000000F6    policy word (section 5.3)
0x008        IDLE_CLOSE            RW      0x00000040    [15:0] cycles before an idle packet is closed, 0 never
0x010        T_RCD                 RW      13            [13:0]
0x014        T_RP                  RW      13            [13:0]
0x018        T_RAS                 RW      26            [13:0]
0x01C        T_RC                  RW      39            [13:0]
0x020        T_RRD_S               RW      2             [13:0]
0x024        T_RRD_L               RW      4             [13:0]
0x028        T_FAW                 RW      11            [13:0]
0x02C        T_CCD_S               RW      2             [13:0]
0x030        T_CCD_L               RW      4             [13:0]
0x034        T_WTR_S               RW      6             [13:0]
0x038        T_WTR_L               RW      12            [13:0]
0x03C        T_RTP                 RW      6             [13:0]
0x040        T_WR                  RW      30            [13:0]
0x044        T_RFC                 RW      236           [13:0]
0x048        T_RFCSB               RW      104           [13:0]
0x04C        T_REFI_MAX            RW      12480         [13:0]
0x080+16n    TRIGn_MATCH           RW      0x80000000    [31] enable, [10:0] command fields (section 6), n = 0 only
\                                          (n = 0)       enable is 0 for n = 1 to 3
0x084+16n    TRIGn_MASK            RW      0             [10:0] 1 compares the field
0x088+16n    TRIGn_VIOLATIONS      RW      0x0000FFFF    [15:0] violation mask, reset 0 for n = 1 to 3
                                           (n = 0)
0x08C+16n    TRIGn_ROW             RW      0             [31] compare row, [17:0] row
0x100        COUNT_COMMAND0        RO      0             commands taken on subchannel 0
0x104        COUNT_COMMAND1        RO      0             commands taken on subchannel 1
0x108        COUNT_PREDICTED0      RO      0             commands predicted on subchannel 0, where the
                                                         count of commands handled during a loss or flush,
                                                         up to its resynchronization, is free
0x10C        COUNT_PREDICTED1      RO      0             commands predicted on subchannel 1, as above
0x110        COUNT_ERROR           RO      0             error records formed
0x114        COUNT_RECORD          RO      0             CMD, ERR and REFCNT records that entered a window
0x118        COUNT_LOSS            RO      0             records dropped at a window
0x11C        COUNT_PACKET          RO      0             packets written to the trace buffer
0x120        STATUS                RO      1             [0] trace buffer empty, [1] full, [24:16] packets held
===========  ====================  ======  ============  =================================================

The counters are 32 bits wide and wrap. After a flush, COUNT_LOSS can reach
its final value up to WINDOW_DEPTH cycles after the flush SYNC has formed. Every counter and every RW register
returns to its reset value only through mc_rst_n. apb_rst_n leaves the
registers unchanged.

5.3 Policy word
~~~~~~~~~~~~~~~

The policy word is POLICY[15:0], and every SYNC record carries it.

=====  ===============  ==============================================================
Bits   Field            Function
=====  ===============  ==============================================================
0      closed_page      1 predicts PREpb after a column access (closed-page policy)
1      act_predict      1 predicts an ACT to the stored row of a closed bank
3:2    refresh_predict  0 none, 1 REFab, 2 REFsb in index order, 3 none
7:4    trace_enable     one bit for each {subchannel, rank}: bit 4 + 2S + rank
15:8   reserved         read as 0, writes ignored
=====  ===============  ==============================================================

Every write to POLICY resynchronizes the encoder (section 4.6), even when it
leaves the value unchanged. A write to a timing parameter, a trigger or
IDLE_CLOSE takes effect in the mc_clk domain before the access completes, and
the first command that it applies to is free within the access.

6 Triggers
----------

Each of the four trigger definitions compares every command, of either
subchannel, traced or not. A command matches definition n when TRIGn_MATCH
bit 31 is set and

- every field whose TRIGn_MASK bit is 1 equals the same field of
  TRIGn_MATCH, with the fields op [3:0], subchannel [4], rank [5], bg [8:6]
  and bank [10:9];
- if TRIGn_VIOLATIONS is not 0, the command's violation bitmap shares a bit
  with it;
- if TRIGn_ROW bit 31 is set, the command is an ACT to the row in TRIGn_ROW.

For a command taken at rising edge E, trig_out[n] is 1 from edge E + 4 to edge
E + 5 if the command matches definition n, and 0 otherwise. Out of reset,
definition 0 fires on every command that breaks a rule. If mc_rst_n is first
sampled low at edge R, trig_out is 0 from edge R + 2 until a command taken
after the reset can fire, whatever was taken before R.

7 Resets
--------

7.1 Reset policy
~~~~~~~~~~~~~~~~

Each reset is active low and may be asserted and released at any time,
independent of the others. It must be held for at least 16 apb_clk cycles
(160 ns) with every functional clock running. The effect of each is listed
below.

===========  ===================================================  ==================================================================
Reset        Clears                                               Seen at the other ports
===========  ===================================================  ==================================================================
mc_rst_n     bank state, history, pipelines, windows, packer,     commands are ignored; APB accesses complete with PSLVERR and no
             trace buffer, registers, counters, FIFO write side   effect; a packet already started on the stream is completed, and
                                                                  packets still in the FIFO may be delivered before the reset SYNC
trc_rst_n    stream output register, FIFO read side               m_axis_tvalid is 0; a packet in transfer is cut off; the windows,
                                                                  packer, trace buffer and FIFO are emptied, and the stream resumes
                                                                  with any SYNC that waited when the flush began, then a SYNC with
                                                                  reasons flush and loss
apb_rst_n    APB bridge                                           registers keep their values; an access in flight may or may not
                                                                  take effect, and a POLICY write repeated by a master that was
                                                                  not reset can take effect twice
===========  ===================================================  ==================================================================

A receiver must discard an unfinished packet: if a beat with m_axis_tlast = 0
follows another beat with m_axis_tlast = 0, the earlier beat is the first half
of a packet cut off by trc_rst_n and is dropped. A flush after trc_rst_n
discards the records in the windows, which are counted in the SYNC's dropped
count, and the records in the packer and the packets in the trace buffer and
FIFO, which are not counted. While the flush lasts every arriving record is
dropped and counted. The flush reason tells the decoder that records may be
missing beyond the count. When trc_rst_n and mc_rst_n overlap, the stream
starts with the reset SYNC, and a SYNC with reasons flush and loss can follow
it.

7.2 First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset passes through a two-stage synchronizer in its own domain. If
mc_rst_n is first sampled high at rising edge E of mc_clk, the command port
takes commands from edge E + 2 on, and the command taken at E + 2 has
timestamp 0. A command offered at E + 1 or earlier is ignored. If apb_rst_n is
first sampled high at edge E of apb_clk, an APB access whose setup phase is
sampled at E + 2 or later is served. If trc_rst_n is first sampled high at
edge E of trc_clk, m_axis_tvalid can rise from edge E + 2 on.
