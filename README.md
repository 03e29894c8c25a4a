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

The design is **not signed off**. No full sign-off run has been made yet:
the first full pass had reached detailed routing when this table was
written. The table below gives each target of the specification against the
latest measured figure and the run that measured it (runs/runs.rst). Figures
at global route use estimated parasitics, and every figure that involves the
macros rests on their typical-only Liberty, so it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS | WNS >= 0 | +16.2 ps, TNS 0 | run 4, global route |
| Hold, func, FF | WNS >= 0 | +0.3 ps | run 4, global route |
| Setup and hold, shift | >= 0 | not measured | |
| Placed cells | about 50,000 | 64,460 at WINDOW_DEPTH 4 (70,072 at 8) | trial netlist, placed |
| SLVT share of cells | <= 28% | 0% | run 4, global route |
| mc_clk insertion delay | <= 350 ps | 604 ps, missed | run 4, global route |
| Skew outside offset groups | <= 80 ps | 110.8 ps at SS, missed | run 4, global route |
| Offset groups, mean arrival | within 20 ps of plan | -97.6, -69.8, -94.4 ps against -100, -60, -80 ps | run 4, global route |
| Hold buffers | < 8% of cell area | 1.8% | run 4, tree repair |
| Static IR drop | <= 2% per rail | not measured | |
| Commands per cycle (bench) | >= 2.0 | 2.0, no loss | testbench, +test=workload |
| Utilization | 50% | 50.8% placed, 54.7% after the tree | run 4 |

The testbench passes all twelve runs on the RTL. Mutants, coverage, gate
simulation, equivalence, DRC, LVS, power and IR drop have not been run on a
routed layout yet. Every known miss stands in `signoff/pending` with its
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
models, and `make signoff` rebuilds every stage and runs the sign-off.
