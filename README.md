# Ammolite-DTE

Ammolite-DTE is the DRAM command trace encoder for one DDR5 channel. It watches
both 32-bit subchannels of the memory controller at 800 MHz, two commands per
cycle and never stalled, keeps the state of all 128 banks, counts the commands
that the programmed page and refresh policy predict, and turns every other
command into a time-stamped record. Legality checkers hold each command to the
DDR5 timing parameters and turn a violation into an error record and a
trigger. The records are packed into 256-bit packets, held in an SRAM trace
buffer and drained as a 128-bit AXI4-Stream on the trace clock. The block is
one flat level, `ammolite_dte`, in ASAP7, with two fakeregfile_64x64 history
memories and four fakeram_256x64 trace buffer memories.

![Routed layout of run 15](runs/run15_routed.png)

The picture is the routed layout of run 15 before fill (runs/run15_placed.png
is the placed one). Cells are coloured by unit and shaded by local density,
the clock tree is drawn from its routed wires down to the clock gates, and
the hatched columns are the four M7 bands reserved for the parent. The bank
shadows of both subchannels lie in the west beside the two history macros,
the rank timing and register file in the middle, and the window, packer,
FIFO and stream side in the east around the two trace buffer columns.
Registers take their unit from their instance names and other cells from
the registers that they connect to. `make pictures BUILD_DIR=... RUN=...`
draws both pictures.

## Status

This is release 1.2, revision 2 of the block (ID 0x44544502). Revision 2
judges rule 12 (tREFI) per bank index, gives a loss or flush SYNC the time
of the first command after its resynchronization when a policy SYNC waits
for it, and keeps the expected REFsb index from moving on a filtered REFsb
(Ammolite-DTE Design Plan, section 13). Its layout is run 15, built by the
whole flow with the outline, pins and floorplan of release 1.1
(runs/run14.rst, runs/run15.rst). Run 17, one `make signoff THREADS=12`
from a clean clone of commit 7938daa with an empty build folder, rebuilt
it to the same netlist, byte for byte, and the same sign-off figures.

Release 1.2 is **not signed off**. The whole sign-off run of run 15 ended
SIGNOFF PASS with 27 checks passed, and every own check passed except the
floorplan utilization. The outline is kept from RTL freeze, as the
die-area goal requires, and revision 2 is 2.6% smaller than the frozen RTL,
so the floorplan reads 48.38% against the window of 49.2 to 50.8% of the
Design Plan, section 9. For the same reason the utilization check's bad
case that shrinks the outline by one step reads 50.05% and is no longer
caught. Both items stand in signoff/pending, and no `--release` run was
made, since that run allows nothing open.

Release 1.1 (run 11, revision 1) was signed off with the mc_clk insertion
delay judged midway between early and late arrival. The own check now
judges the latest register's late arrival at SS with the constraints'
derates, and release 1.1's layout, rebuilt as run 16, reads 352.0 ps
there, 2.0 ps over the specification's 350 ps. Release 1.1 is therefore
**no longer signed off** either, and the miss stands in signoff/pending
(runs/run16.rst).

The targets of the specification are listed below against both releases,
from sign-off's extracted timing unless an own check is named. Every figure
that involves the macros rests on their typical-only Liberty, so it is an
estimate.

| Target | Limit | Release 1.1, run 11 | Release 1.2, run 15 |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | +89.1 ps, TNS 0 | +46.0 ps, TNS 0 |
| Hold, func | WNS >= 0 | +5.9 ps at FF | +4.5 ps at FF |
| Setup and hold, shift | >= 0 | setup +6.16 ns, hold +6.1 ps at FF | setup +6.16 ns, hold +6.0 ps at FF |
| Slew | <= 0.32 ns | 0.278 ns worst (FF), 0 pins over | 0.284 ns worst (FF), 0 pins over |
| Placed cells | about 72,000, corrected at RTL freeze from a first estimate of about 50,000 | 68,134 (63,848 after synthesis) | 65,780 (61,454 after synthesis) |
| Ordering window depth | 4 entries per subchannel (Design Plan, section 1) | 4 | 4 |
| Outline | 210.816 x 131.760 um | 210.816 x 131.760 um | 210.816 x 131.760 um |
| Utilization | 50% at the outline, window 49.2 to 50.8% (Design Plan, section 9) | 49.36% at the floorplan, 53.2% routed | **48.38%** at the floorplan, 52.2% routed |
| SLVT share of cells | <= 28% | 8 cells (0.0%) | 26 cells (0.0%) |
| mc_clk insertion delay, latest late arrival at SS | <= 350 ps | **352.0 ps** (322.4 ps midway, 296.8 ps mean; run 16, the rebuilt layout) | 333.4 ps (305.4 ps midway, 279.4 ps mean) |
| Skew outside offset groups | <= 80 ps | 50.8 ps at SS, 41.3 ps at FF | 53.7 ps at SS, 47.0 ps at FF |
| Offset groups, mean arrival | within 20 ps of -100, -60, -80 ps | -96.1, -56.9, -77.5 ps | -84.5, -56.6, -79.4 ps |
| Hold buffers | < 8% of cell area | 1.30% | 1.38% |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | 2.0, no loss |
| Line and branch coverage | >= 90% | 99.1% and 98.1% | 99.4% and 97.9% |
| Mutants, all and control | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Static IR drop | 2% | 0.81% (5.1 mV) | 0.81% (5.1 mV) |
| Power, SS, workload activity | none set | 48.6 mW | 48.4 mW |

The sign-off run of run 15 passed the checks below, and antenna (the kit
has no antenna rules), lock (no lock copies outside the project's
workspace), frozen, rebuilt, levels, faults and record (written, not
compared, in a recording run) did not apply.

| Check | Result |
|---|---|
| design, size, structure, bench, coverage, mutants, goals | pass |
| gatesim, equiv, rtl, crossings (11 of 11) | pass |
| placement, macros, grid, parasitics, corners, power, ir (static) | pass |
| routing (0 router markers), drc (0 markers, 258 rules), lvs | pass |
| slack (both modes, three corners), electrical, clocks, sdc, constrained, exceptions | pass |

The own checks are listed in the Ammolite-DTE Verification, section 7, and
their results on run 15 in runs/run15.rst. The shift SDC declares D of every
scan flop whose SE is held at 1 false; its proof is the case analysis from
which the list is built and the project's scan-flop check (Ammolite-DTE
Design Plan, section 3).

ECO 1, the first change of revision 2 made on release 1.1's routed layout,
was not completed (its setup step missed after routing, runs/eco1_trial.rst
and runs/run13.rst). Its patch, scripts and sign-off configuration stay
under eco/, outside the build and CI, and run at commit 7dc2d27.

## Tools

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the
protocol models (installed by `make model` when missing). The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

## Test command

The landing checks are run with

    bash .ci/run

which runs `signoff run signoff/ammolite_dte.toml --only lock,design,bench,mutants,coverage`,
the scan-flop function check with its bad case, the rule by which the mutant
check is run a second time (below) with its cases, the flow through global
placement (`make ci-place`), the floorplan and scan target check with its bad
cases, and `signoff run --early` on the placed database.

The steps run in three lanes at once: the sign-off function checks, the
scan-flop function check and the flow. The function checks get one core fewer
than the machine has (`-j`) at a lower priority, because the flow lane is the
longest and runs mostly on one core, at `THREADS=4`. As soon as global
placement ends, the floorplan checks and the early sign-off start beside the
three placement sessions of `make ci-place`, which run side by side. Each
step writes its own log under build/ci. The logs are shown whole, in the
order above, as the steps end, and a failed step is named and fails the run.
The steps that read the placed database fail, without running, when the flow
does not reach it.

### Known faults of the sign-off command

signoff 1.6d can fail to start its mutant check with "Text file busy",
because its threads write and execute the wrappers of the bench runs side by
side, and CI runs the mutant check once more only when that start failure is
all that failed (Ammolite-DTE Verification, section 8).

### CI time

The latest dry run of CI from a clean clone with an empty HOME, of commit
c86853f, took 423 s on the otherwise idle machine, with all eight steps
passed. The times of each step and of earlier runs are given in
Ammolite-DTE Verification, section 9.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, reference model and decoder, macro models |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| eco/ | ECO 1 on release 1.1's routed layout, kept outside the build and CI: the patch, the scripts of its stage and its sign-off configuration, which run at commit 7dc2d27 |
| model/ | Murphi models of the record stream and the history pipeline |
| doc/ | design plan, interface specification, review table, verification plan, integration notes |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records, layout pictures |
| tests/cases/ | bad inputs for the project's own checks |

`make place` builds the placed database, `make model` runs the protocol
models, and `make signoff` rebuilds the layout and runs the sign-off
configuration and the own checks with their bad cases. Between the detailed
route and fill, `make eco` repairs slew and hold on the extracted routed
layout and routes only the nets that it touches, or passes the database
through when nothing needs repair (runs/eco.rst). `make unit-area` counts
the cells of each unit in a synthesis that keeps the units as modules,
`make cell-origin` counts the placed cells of each stage database by the
step that added them, and `make pictures` draws the layout pictures of a
build folder. `ROUTE_ITERATIONS=N` stops the detailed route after pass N
(counted from 0) for a draft layout, `BUILD_DIR` chooses the build folder
that is built and judged, `RUN_NAME` names the run in the offset section
that the clock check writes into runs/clock_offsets.rst, and
`SIGNOFF_ARGS=--record` records the run's figures. In run 14 the stages to GDS
took 58 minutes at `THREADS=12` (22 minutes of detailed route and 13 of
ECO), and the sign-off run 16 minutes and the own checks with their bad
cases 18 more beside another flow run. `make views`
writes the hand-off views of the layout (GDS, LEF abstract with the M7 bands open, Liberty
at SS and FF each from a session of its own that leaves the ports' driving
cells out of the model, netlist, SPEF for each corner, SDC of both modes
with the offset table), and fails when one of them is not written. The Ammolite-DTE Integration Notes give the pins, budgets, clocks,
resets, scan, power and reserved M7 bands that the parent needs.
