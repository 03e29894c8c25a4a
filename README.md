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

![Routed layout of run 11](runs/run11_routed.png)

The picture is the routed layout of run 11 before fill (runs/run11_placed.png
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

This is release 1.1, and the block is **signed off**. Its layout is run 11,
built by one `make signoff THREADS=12 RUN_NAME="run 11"
SIGNOFF_ARGS=--record` from a clean clone of commit d69afca with an empty
build folder, not restarted (runs/run11.rst). The whole sign-off run ended
SIGNOFF PASS, every own check passed and every bad case of the own checks
was caught. `signoff run signoff/ammolite_dte.toml --release` then ended
SIGNOFF PASS with 29 checks passed, its record of the run's figures among
them, and nothing pending. runs/release.rst holds the release record.
Release 1.0 (run 9) missed the mc_clk insertion delay by 4.2 ps. Release 1.1
takes the trunk, the root mux and the top two tree levels to SLVT and
hangs each macro clock pin on a buffer beside the pin and one beside the
tapped driver (runs/clock_tree.rst, section 7), which brings the latest
register to 322.4 ps.

The targets of the specification are listed below against run 11, from
sign-off's extracted timing unless an own check is named. Every figure that
involves the macros rests on their typical-only Liberty, so it is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | +89.1 ps, TNS 0 | run 11, sign-off |
| Hold, func | WNS >= 0 | +5.9 ps at FF, +24.8 ps at SS | run 11, sign-off |
| Setup and hold, shift | >= 0 | setup +6.16 ns, hold +6.1 ps at FF | run 11, sign-off |
| Slew | <= 0.32 ns | 0.278 ns worst (FF), 0 pins over | run 11, sign-off |
| Placed cells | about 72,000, corrected at RTL freeze from a first estimate of about 50,000 | 68,134 (63,848 after synthesis) | run 11, sign-off |
| Outline | 210.816 x 131.760 um | 210.816 x 131.760 um | run 11, sign-off and own check |
| SLVT share of cells | <= 28% | 8 cells (0.0%) | run 11, own check |
| mc_clk insertion delay | <= 350 ps | 322.4 ps latest, 296.8 ps mean | run 11, own check |
| Skew outside offset groups | <= 80 ps | 50.8 ps at SS, 41.3 ps at FF | run 11, own check |
| Offset groups, mean arrival | within 20 ps of plan | -96.1, -56.9, -77.5 ps against -100, -60, -80 ps | run 11, own check (runs/clock_offsets.rst) |
| Hold buffers | < 8% of cell area | 1.30% (1,898 buffers, 138.4 of 10,609.8 um2) | run 11, own check (runs/run11.rst, section 4) |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | testbench, +test=workload |
| Line and branch coverage | >= 90% | 99.1% and 98.1% | RTL, all runs |
| Mutants, all and control | 85% and 70% | 29 of 30 (96.7%), 20 of 20 | RTL, run 11's sign-off |
| Utilization | 50% at the outline, window 49.2 to 50.8% (Design Plan, section 9) | 49.4% at the floorplan, 53.2% routed | run 11, own check |
| Static IR drop | 2% | 0.81% (5.1 mV) | run 11, sign-off |
| Power, SS, workload activity | none set | 48.6 mW (estimate, macros by Liberty) | run 11, sign-off |

The whole sign-off run of run 11 with `--record` ended SIGNOFF PASS, with
28 checks passed and six not applicable (frozen, antenna, rebuilt, levels,
faults, record). The checks are listed below.

| Check | Result |
|---|---|
| lock, design, size, structure, bench, coverage, mutants, goals | pass |
| gatesim, equiv, rtl, crossings (11 of 11) | pass |
| placement, macros, grid, parasitics, corners, power, ir (static) | pass |
| routing (0 router markers), drc (0 markers, 258 rules), lvs | pass |
| slack (both modes, three corners), electrical, clocks, sdc, constrained, exceptions | pass |
| antenna | not applicable, the kit has no antenna rules |
| record | not compared in the recording run: it wrote 17 figures to runs/signoff.csv, which the signoff command generates with --record |

The own checks on the same layout are listed in the Ammolite-DTE
Verification Plan, section 7, and their results in runs/run11.rst. The
shift SDC declares D of every scan flop whose SE is held at 1 false; its
proof is the case analysis from which the list is built and the project's
scan-flop check (Ammolite-DTE Design Plan, section 3).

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

The latest dry run of CI from a clean clone, of commit b5392bd on an
otherwise idle machine, took 908 s, and the times of each step and of earlier
runs are given in Ammolite-DTE Verification, section 9.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, reference model and decoder, macro models |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| model/ | Murphi models of the record stream and the history pipeline |
| doc/ | design plan, interface specification, review table, verification plan, integration notes |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records, layout pictures |
| tests/cases/ | bad inputs for the project's own checks |

`make place` builds the placed database, `make model` runs the protocol
models, and `make signoff` rebuilds every stage and runs the sign-off and
the own checks. Between the detailed route and fill, `make eco` repairs
slew and hold on the extracted routed layout and routes only the nets that
it touches, or passes the database through when nothing needs repair
(runs/eco.rst). `make unit-area` counts the cells of each unit in a
synthesis that keeps the units as modules, `make cell-origin` counts the
placed cells of each stage database by the step that added them, and
`make pictures` draws the layout pictures of a build folder.
`ROUTE_ITERATIONS=N` stops the detailed route after pass N
(counted from 0) for a draft layout, `BUILD_DIR` chooses the build folder
that is built and judged, `RUN_NAME` names the run in the offset section
that the clock check writes into runs/clock_offsets.rst, and
`SIGNOFF_ARGS=--record` records the run's figures. In run 11 the stages to
GDS took 2 h 11 min at `THREADS=12` (67 minutes of detailed route and 28 of
ECO) on a machine shared with other runs, and the sign-off run and own
checks 45 minutes more. `make views`
writes the hand-off views (GDS, LEF abstract with the M7 bands open, Liberty
at SS and FF each from a session of its own that leaves the ports' driving
cells out of the model, netlist, SPEF for each corner, SDC of both modes
with the offset table), and fails when one of them is not written. The Ammolite-DTE Integration Notes give the pins, budgets, clocks,
resets, scan, power and reserved M7 bands that the parent needs.
