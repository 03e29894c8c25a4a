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

![Routed layout of run 9](runs/run9_routed.png)

The picture is the routed layout of run 9 before fill (runs/run9_placed.png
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

This is release 1.0. The block is **not signed off**: the whole `signoff
run` passes, but one of the project's own checks fails, the mc_clk
insertion delay (354.2 ps against 350 ps). The layout of the release is
run 9, built by `make signoff THREADS=12` from a clean clone with an empty
build folder, with the flow of commit 9a50300 (runs/run9.rst), which
rebuilds it. The flow of later commits differs (run 10 below). `signoff run
--release` was not run, because a miss is open. runs/release.rst holds the release record.

Run 10, built for release 1.1 by one `make signoff THREADS=12` from a clean
clone of commit 951ff6d, takes the trunk, the root mux and the top two
mc_clk tree levels to SLVT and hangs each macro clock pin on a buffer beside
the pin and one beside the tapped driver (runs/clock_tree.rst, section 7).
It routed to 0 markers, and on its extracted detailed route the insertion
delay is 301.0 ps (mean 275.3 ps) and the offset groups are within 3.9 ps
of plan. Its ECO's first round then left one M2 short, so the make stopped
there, and run 10 has no final layout, sign-off run or own checks
(runs/run10.rst). Release 1.0 therefore stays the release, and the
insertion delay stays in `signoff/pending`.

The targets of the specification are listed below against run 9, from
sign-off's extracted timing unless an own check is named. Every figure that
involves the macros rests on their typical-only Liberty, so it is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | +90.1 ps, TNS 0 | run 9, sign-off |
| Hold, func | WNS >= 0 | +5.0 ps at FF, +19.7 ps at SS | run 9, sign-off |
| Setup and hold, shift | >= 0 | setup +6.13 ns, hold +5.0 ps at FF | run 9, sign-off |
| Slew | <= 0.32 ns | 0.292 ns worst (FF), 0 pins over | run 9, sign-off |
| Placed cells | about 72,000, corrected at RTL freeze from a first estimate of about 50,000 | 68,393 (63,848 after synthesis) | run 9, sign-off |
| Outline | 210.816 x 131.760 um | 210.816 x 131.760 um | run 9, sign-off and own check |
| SLVT share of cells | <= 28% | 0% | run 9, own check |
| mc_clk insertion delay | <= 350 ps | 354.2 ps latest, 328.8 ps mean, missed | run 9, own check |
| Skew outside offset groups | <= 80 ps | 49.7 ps at SS, 41.7 ps at FF | run 9, own check |
| Offset groups, mean arrival | within 20 ps of plan | -83.8, -53.9, -62.3 ps against -100, -60, -80 ps | run 9, own check (runs/clock_offsets.rst) |
| Hold buffers | < 8% of cell area | 1.49% (2,165 buffers, 157.8 of 10,626.5 um2) | run 9, own check |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | testbench, +test=workload |
| Line and branch coverage | >= 90% | 99.1% and 98.1% | RTL, all runs |
| Mutants, all and control | 85% and 70% | 29 of 30 (96.7%), 20 of 20 | RTL, run 9's sign-off |
| Utilization | 50% at the outline, window 49.2 to 50.8% (Design Plan, section 9) | 49.4% at the floorplan, 53.2% routed | run 9, own check |
| Static IR drop | 2% | 0.81% (5.1 mV) | run 9, sign-off |
| Power, SS, workload activity | none set | 48.5 mW (estimate, macros by Liberty) | run 9, sign-off |

The whole sign-off run of run 9 with `--record` ended SIGNOFF PASS, with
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
Verification Plan, section 7, and their results in runs/run9.rst. The
mc_clk insertion delay fails and stands in `signoff/pending` with its figure
and cause; the rest pass. The shift SDC declares D of every scan flop whose
SE is held at 1 false; its proof is the case analysis from which the list
is built and the project's scan-flop check (Ammolite-DTE Design Plan,
section 3).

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
the scan-flop function check with its bad case, the flow through global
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

### CI time

The times below come from a dry run of commit 9fd15c9 from a clean clone,
with an empty HOME and an empty build folder, on this machine of 15 cores and
47 GB while other flow runs kept its load average between 10 and 13. The run
was held to 6 of the cores (taskset) at nice 15. The column before the lanes
is a run of commit e30942c, which ran the same steps one after another, held
to the same cores at the same priority.

| Step | Lane | One after another | In lanes |
|---|---|---|---|
| signoff function | function | 556 s | 587 s |
| scan flop function | scan | 1 s | 1 s |
| scan flop function on a bad case | scan | 0 s | 1 s |
| flow to placement | flow | 1,049 s | 918 s |
| floorplan and scan targets | flow, after placement | 8 s | 11 s |
| floorplan check on a bad case | flow, after placement | 61 s | 87 s |
| signoff early | flow, after placement | 172 s | 195 s |
| Total | | 1,847 s | 967 s |

In lanes the total is that of the flow lane. Synthesis, floorplan, power grid
and global placement took 771 s, mostly on one core (global placement 493 s),
and the early sign-off then took 195 s, the longest of the steps that follow
placement. Flow to placement includes the three placement sessions, which
ended 147 s after global placement. Two earlier runs of the lanes, of commits
4a5c711 and 48737c3, took 922 s and 1,031 s, as the load of the machine
varied. A dry run of commit 2719a2c in the same way, but with all cores at
nice 10 and beside a 12-thread flow run and an 8-thread detailed route (load
average about 20), took 1,436 s: flow to placement 1,399 s, signoff function
886 s, and all seven steps passed. The 20-minute aim therefore holds on a
machine that CI has to itself, and not under that load. A dry run of
commit ca409a8 on the otherwise idle machine took 862 s (flow to placement
821 s, signoff function 280 s), and all seven steps passed.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, reference model and decoder, macro models |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| model/ | Murphi models of the record stream and the history pipeline |
| doc/ | design plan, interface specification, review table, verification plan, integration notes |
| signoff/ | sign-off configuration, locked limits, pending list |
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
`SIGNOFF_ARGS=--record` records the run's figures. In run 9 the stages to
GDS took about 1 h 55 min at `THREADS=12` (53 minutes of detailed route and
24 of ECO), and the sign-off run and own checks about 45 minutes more. `make views`
writes the hand-off views (GDS, LEF abstract with the M7 bands open, Liberty
at SS and FF each from a session of its own, netlist, SPEF for each corner,
SDC of both modes with the offset table), and fails when one of them is not
written. The Ammolite-DTE Integration Notes give the pins, budgets, clocks,
resets, scan, power and reserved M7 bands that the parent needs.
