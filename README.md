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

![Placed layout](runs/placed.png)

The picture is the placed database of the trial netlist run at WINDOW_DEPTH 4
(west: command capture and bank shadows beside the two history macros, east:
the trace buffer columns and the stream side).

## Status

The design is **not signed off**, and no whole sign-off run has been made
yet. Run 6, built from the frozen RTL with the outline fixed at 210.816 x
131.760 um, reached global route with no overflow and met timing there. Its
detailed route takes about 70 to 95 minutes a pass at 8 threads, and the
first pass ended with 20,922 markers, so neither a clean route nor a GDS
exists yet (runs/detail_route.rst). The table below gives each target of the
specification against the latest measured figure and the run that measured
it (runs/runs.rst). Figures at global route use estimated parasitics, and
every figure that involves the macros rests on their typical-only Liberty,
so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | +31.9 ps, TNS 0 | run 6, global route |
| Hold, func, FF | WNS >= 0 | +5.1 ps | run 6, global route |
| Setup and hold, shift | >= 0 | not measured | |
| Placed cells | about 50,000 | 63,782 at WINDOW_DEPTH 4 | run 6, placed |
| SLVT share of cells | <= 28% | 0% | run 6, global route |
| mc_clk insertion delay | <= 350 ps | 455.6 ps, missed | run 6, global route |
| Skew outside offset groups | <= 80 ps | 71.0 ps at SS, 49.1 ps at FF | run 6, global route |
| Offset groups, mean arrival | within 20 ps of plan | -109.5, -68.7, -100.6 ps against -100, -60, -80 ps; trace buffer missed by 0.6 ps | run 6, global route |
| Hold buffers | < 8% of cell area | 1.45% | run 6, global route |
| Static IR drop | <= 2% per rail | not measured | |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | testbench, +test=workload |
| Line and branch coverage | >= 90% | 99.1% and 98.1% | RTL, all twelve runs |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | RTL |
| Utilization | 50% | 50.6% placed, 55.5% at global route | run 6 |

On the netlist of run 6 at global route, which the detailed route does not
change, `signoff run` passed structure, equivalence with synthesis and with
the RTL, crossings (11 of 11) and gate-level simulation of all twelve runs
on both netlists. The own scan flush through all 16 chains and the
four-state check of the control outputs passed on that netlist too. DRC,
LVS, extraction, routed timing in both modes, power and IR drop need the
routed layout and have not been run. Every known miss stands in
`signoff/pending` with its figure.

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
models, and `make signoff` rebuilds every stage and runs the sign-off.
