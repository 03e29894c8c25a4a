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

![Routed layout](runs/routed.png)

The picture is the routed layout of run 6 with its fill (west: command
capture and bank shadows beside the two history macros, east: the trace
buffer columns and the stream side).

## Status

The design is **not signed off**. Run 6, built from the frozen RTL with the
outline fixed at 210.816 x 131.760 um, reached GDS with a one-pass draft
detailed route, which left 20,922 router markers (runs/detail_route.rst). The
whole `signoff run` was made on that layout in both modes, with the results
in the second table. The first table gives each target of the specification
against the figure of run 6, from extracted parasitics unless a stage is
named (runs/runs.rst). Every figure that involves the macros rests on their
typical-only Liberty, so it is an estimate. The fill, final and GDS stages of
run 6 were run by hand on its draft route, because the fill step of the route
stage stopped it (DPL-0050), and fill is now a stage of its own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | met (flow report +69.9 ps, TNS 0) | run 6, draft route |
| Hold, func | WNS >= 0 | -12.6 ps at FF, 5 endpoints, missed | run 6, sign-off |
| Setup and hold, shift | >= 0 | setup -2.19 ns, hold -194 ps, missed | run 6, sign-off |
| Placed cells | about 50,000 | 63,782 at WINDOW_DEPTH 4 | run 6, placed |
| SLVT share of cells | <= 28% | 0% | run 6, draft route |
| mc_clk insertion delay | <= 350 ps | 413.2 ps, missed | run 6, draft route |
| Skew outside offset groups | <= 80 ps | 66.4 ps at SS, 47.8 ps at FF | run 6, draft route |
| Offset groups, mean arrival | within 20 ps of plan | -101.8, -66.7, -89.8 ps against -100, -60, -80 ps | run 6, draft route |
| Hold buffers | < 8% of cell area | 1.45% | run 6, draft route |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | testbench, +test=workload |
| Line and branch coverage | >= 90% | 99.1% and 98.1% | RTL, all twelve runs |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | RTL |
| Utilization | 50% | 50.6% placed, 55.5% routed | run 6 |
| Power, SS, workload activity | none set | 51.1 mW (estimate, macros by Liberty) | run 6, sign-off |

The whole sign-off run of run 6 (SIGNOFF FAIL, 23 checks passed) gave the
results below.

| Check | Result |
|---|---|
| lock, design, size, structure, bench, coverage, mutants | pass |
| gatesim, equiv, rtl, crossings (11 of 11) | pass |
| placement, macros, grid, parasitics, corners, power, ir (static) | pass |
| clocks, sdc, constrained, exceptions | pass |
| antenna | not applicable, the kit has no antenna rules |
| lvs | fail, 1,084 shorts of the draft route |
| routing | fail, 31 of 35 rule items, the router markers of the draft route |
| record | fail, no run with --record yet |
| electrical | fail, 67 pins over the slew limit at split clock gates' SE pins |
| slack | fail, func hold -12.6 ps, and the shift-mode misses above |
| drc | fail, 9 rules on 62 sampled windows (M4 bends and spacing, V4 spacing) from the draft route |

The own checks on the same layout gave: scan flush through all 16 chains
pass, control outputs known after reset pass, SLVT share, hold buffers,
outline and utilization pass, clock skew and offsets pass, and mc_clk
insertion delay fail. Every miss stands in `signoff/pending` with its
figure.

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
the flow through global placement (`make ci-place`), the floorplan and scan
target check with its bad cases, and `signoff run --early` on the placed
database.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench, reference model and decoder, macro models |
| constraints/ | SDC by mode (func, shift), by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| model/ | Murphi models of the record stream and the history pipeline |
| doc/ | design plan, interface specification, review table, verification plan |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures |
| tests/cases/ | bad inputs for the project's own checks |

`make place` builds the placed database, `make model` runs the protocol
models, and `make signoff` rebuilds every stage and runs the sign-off and
the own checks. `ROUTE_ITERATIONS=N` stops the detailed route after pass N
(counted from 0) for a draft layout, and `BUILD_DIR` chooses the build
folder that is built and judged.
