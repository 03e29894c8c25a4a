Implementation Runs
===================

The runs of the block from the scan-stitched placement onward are listed
below. Figures are at SS for setup and FF for hold, with placement
parasitics up to the tree, global-route estimates at global route, and
extracted parasitics after routing. The window-depth trial of the placed
netlist is recorded in ``window_depth.rst``.

The runs are listed below. WNS and TNS are setup at SS, hold is the worst
hold slack at FF, cells count every instance except taps and fill, and hold
buffers are their share of the standard-cell area.

===  ==========================================  ============  ========  ======  ========  ========  =====  ===========  ======  ============
Run  Description                                 Stage         WNS (ps)  TNS     Hold      Overflow  DRC    Cell area    Cells   Hold buffers
===  ==========================================  ============  ========  ======  ========  ========  =====  ===========  ======  ============
1    depth 8, tree trials A to C (clock_tree)    tree          n/a       n/a     n/a       n/a       n/a    n/a          n/a     n/a
2    depth 4, chains by location                 tree repair   -1.9      -1.9    -83.4     n/a       n/a    n/a          n/a     n/a
3    depth 4, chains by branch, margin 15 ps     tree repair   -12.7     n/a     -84.0     n/a       n/a    n/a          n/a     n/a
4    depth 4, chains by branch, margin 8 ps      global route  +16.2     0       +0.3      0         n/a    11,012 um2   70,950  1.78%
5    frozen RTL, layer adjustment, GRT repair    global route  +29.2     0       +5.1      0         n/a    10,934 um2   69,899  1.53%
6    run 5 with the gate split                   draft route   +69.9     0       -12.6     0         n/a    11,227 um2   70,874  1.45%
7    run 6 with SLVT clock cells                 global route  +37.6     0       +5.3      0         n/a    11,072 um2   69,550  1.21%
8    run 6, slew margin, flow hold budgets       full route    +43.7     0       +1.7      0         0      11,287 um2   71,646  1.91%
9    fanout trees, gates driving clusters, ECO   full route    +90.1     0       +5.0      0         0      10,627 um2   68,393  1.49%
10   SLVT root path, two-buffer macro taps       full route    +89.1     0       -1.2      0         n/a    n/a          n/a     n/a
11   run 10 with the ECO's movable neighbours    full route    +89.1     0       +5.9      0         0      10,610 um2   68,134  1.30%
T    ECO 1 trial on run 11, no setup step        ECO final     -219.7    -341.3  +5.6      0         n/a    10,831 um2   70,127  1.30%
13   release 1.1 rebuilt                         full route    +89.1     0       +5.9      0         0      10,610 um2   68,134  1.30%
13   ECO 1 on run 13's release 1.1 layout        ECO setup     -219.7    -341.2  +1.6      0         n/a    n/a          n/a     n/a
14   revision 2 by the whole flow                full route    +39.7     0       +4.3      0         0      10,356 um2   65,843  1.42%
15   run 14 with four SLVT clock levels          full route    +46.0     0       +4.5      0         0      10,351 um2   65,780  1.38%
16   release 1.1 rebuilt                         full route    +89.1     0       +5.9      0         n/a    n/a          n/a     n/a
17   release 1.2 rebuilt from an empty folder    full route    +46.0     0       +4.5      0         0      10,351 um2   65,780  1.38%
===  ==========================================  ============  ========  ======  ========  ========  =====  ===========  ======  ============

Run 9 is recorded in ``run9.rst``. Its global route read -75.7 ps of hold
against the flow-only budget of the apb_clk outputs, which the tree of run 9
makes too strict, and the ECO stage took the extracted hold from -2.7 to
+5.0 ps in two rounds. Its whole sign-off run ended SIGNOFF PASS.

Run 10 is recorded in ``run10.rst``. Its figures are those of the
extracted detailed route before the ECO, whose first round then left one
M2 short and stopped the run, so it has no final layout, cell count or
hold-buffer share.

Run T is the ECO 1 trial on run 11's database (``eco1_trial.rst``), and run
13 rebuilt release 1.1 and stopped in the ECO's setup step route
(``run13.rst``); its ECO row gives the extracted route before the setup
step. Run 12 was stopped in its power grid stage. Run 11 is release 1.1,
recorded in ``run11.rst`` and ``release.rst``. It
repeated run 10 up to the detailed route, and its ECO, which now leaves
long nets beside a changed cell movable, met hold in one round. Its whole
sign-off run ended SIGNOFF PASS and every own check passed, with the mc_clk
insertion delay at 322.4 ps and every offset group within 3.9 ps of its
plan.

Run 14 is the first layout of revision 2, built by the whole flow
(``run14.rst``). It signed off, and its latest mc_clk register arrived
351.9 ps late at SS with the derates. Run 15 took four clock buffer levels
to SLVT from run 14's scan database (``run15.rst``), which brought that
register to 333.4 ps, and is release 1.2. Both miss the floorplan
utilization window, which revision 2's smaller netlist no longer fills.
Run 16 rebuilt release 1.1 with run 11's figures, and its latest register
arrives 352.0 ps late (``run16.rst``). Its figures are those of the final
stage's report, and no sign-off run was made on it. Run 17 rebuilt release
1.2 from an empty build folder to run 15's netlist and figures
(``run15.rst``, section 5).

Runs 2 and 3 were stopped in hold repair, with 11,983 and 7,187 endpoints
under the margin, so their figures are from before repair. Run 4 was first stopped by a fault of the flow after its
repair (a script edited while it ran) and then run again to the same figures.
Its first detailed route was stopped at 50% of the first pass, when the
process that ran it ended. The route was started again from the same
global-route database (``6_1_grt.odb``, 8 threads) and finished the first pass after 69 minutes with about 21,000 markers,
most of them on M2 (``route.rst``). The route did not finish, so its DRC
count, final timing and the checks on the extracted layout are not recorded. Note that run 4 was synthesized from the RTL before the window
loss-count and shadow refresh-index fixes, so its layout is older than the
RTL and the sign-off checks that compare the two are expected to fail on it.

An early sign-off run on the tree database of run 4 (``signoff run ...
--early build/ammolite_dte/5_cts.odb``) first failed ``constrained``,
because the stitched scan ports had no delay in functional mode. With
``constraints/func/scan.sdc`` and functional budgets for the scan ports in
the configuration it passed lock, placement, exceptions, constrained and sdc
(SIGNOFF PARTIAL).

Run 8 is the first full route: its figures are from the whole sign-off run
(SS setup, FF hold, sign-off's DRC on sampled windows; cells and cell area
from sign-off's placement figures). Run 5 was stopped at 70% of its first detailed-route pass, so that run 6,
which adds the gate split, could use the router's memory. Run 7 was built on
a branch of its own and was not routed, because its skew at global route
missed the limit (``clock_tree.rst``). Cell area and cells are from the own
cell check at global route.

The hold-buffer share is the figure that ``scripts/check_cells.tcl`` prints
on its ``FIGURE hold_buffer_share_percent`` line, the area of the resizer's
hold buffers over the standard-cell area without taps and fill. It was
measured on the global-route database of runs 4, 5 and 7 and on the final
database of runs 6 and 8, whose cells are those of their global route. Run 4
was measured on the copy of its databases in folder ``cts_clone_base``, and
run 7 in the build folder of its own branch. Runs 2 and 3 were stopped in
the hold repair of the tree stage, which writes its database only when it
ends, so no database of either holds hold buffers. Run 1 built trial trees
and was not repaired.

Each run that decided something has its own record:

- ``clock_tree.rst``: three structures of the mc_clk tree and the one kept.
- ``scan_chains.rst``: chain order by location against order by clock branch.
- ``route.rst``: tree, repair and global route of run 4.
- ``clock_offsets.rst``: the offset table reviewed from placed timing, and the
  achieved group arrivals, after routing as written by the clock check.
- ``layer_adjustment.rst``: M2 and M3 kept back in global routing, and the
  repair at global route (run 5).
- ``detail_route.rst``: the first passes and the draft route of run 6.
- ``full_route.rst``: run 8, routed to no marker, its sign-off run and the
  ECO trial.
- ``eco.rst``: the ECO stage on a copy of run 8, and why the router's own
  incremental mode set up the whole die.

Sign-off checks on the netlist of run 6
---------------------------------------

The detailed route does not change the netlist, so the checks below were
run on the global-route database of run 6 (``signoff run ... -D
database=6_1_grt_renamed --only ...``), with its trunk buffers renamed as
the final stage now does. The first attempt stopped in the netlist reader,
because insert_buffer had given one trunk buffer the name of the other's
net. Gate-level simulation first failed in every run from random starts
(``a last beat arrived with no first beat`` at 1.93 ns), because the
testbench decoded beats before trc_rst_n had first been released. The
testbench now counts no beat before that release, and the runs then passed.

===========  ======================================================
Check        Result
===========  ======================================================
structure    pass, 7 of 7
equiv        pass, 6 of 6, against the synthesized netlist
rtl          pass, 6 of 6, against the RTL
crossings    pass, 11 of 11
gatesim      pass, 24 of 24 (twelve runs on each netlist)
placement    pass, 4 of 4
macros       pass, 11 of 11
grid         fail, 19,268 supply pins of late cells on no net
===========  ======================================================

The supply pins of the cells added after the floorplan are tied by
global_connect only in the fill step of the detailed route, so the grid
check fails on this database by construction and is to be judged on the
routed one. The checks that need extraction (timing, clocks, electrical,
power, IR drop) stopped with ``extraction found no routed net`` and were
not judged. The own scan flush (16 chains, longest 956 flops, 1,156 shift
cycles) and the four-state check of the control outputs passed on the
netlist written from this database, and the broken-chain case failed them
as it must.

Whole sign-off run of run 6
---------------------------

Run 6 was routed with one detailed-route pass (``ROUTE_ITERATIONS=0``, 12
threads, 51 minutes). Its fill step then stopped with ``DPL-0050 No fillers
found for LVTN``, since only RVT fillers were listed, so fill, final and GDS
were run by hand on the routed database with LVT and RVT fillers, and fill is
now a stage of its own. The whole run was ``signoff run
signoff/ammolite_dte.toml -D build=build/ammolite_dte_run6``. In the table
above, WNS is the flow's own report on extracted parasitics and hold is
sign-off's worst at FF. The verdict was SIGNOFF FAIL with 23 checks passed,
and the misses are listed below.

==========  ================================================================
Check       Miss
==========  ================================================================
lvs         1,084 shorts, from the markers that the draft route left
electrical  67 pins over the slew limit, worst 0.398 ns against 0.32 ns at
            the SE pins of split window clock gates
slack       func hold -12.6 ps at FF on 5 scan_in to SI endpoints
slack       shift setup -2.19 ns on 3 reset-synchronizer inputs
slack       shift hold -194 ps on 493 endpoints, functional D paths between
            domains that scan_clk alone clocks in shift mode
slack       shift output hold -99 ps on 35 outputs
routing     31 of 35 rule items, the router markers of the draft route
record      no run with --record yet
drc         9 rules on 62 of 308 windows (M4.AUX.3 65, M4.S.2 50, M4.S.1
            46, V4.S.1-2-3 26, five more with 1 to 4), from the draft route
==========  ================================================================

Static IR drop, power, clocks, grid, crossings, equivalence with synthesis
and the RTL, gate-level simulation, coverage and mutants passed.

The slew misses come from the gate split: scan_en reaches every copy of a
split gate, and its buffering was made before the split. The shift-mode
misses are constraint faults of the shift mode, which times the functional
D inputs and the outputs as if they shifted. Both, the func hold misses and
the full route are the next work. The own checks on this layout passed
except mc_clk insertion delay (413.2 ps against 350 ps), and their bad
cases failed them as they must.
