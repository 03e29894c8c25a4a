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

This is release 1.2, revision 2 of the block (ID 0x44544502). It differs
from release 1.1 only in rule 12 (tREFI), which now follows the refresh of
every bank index for REFab and REFsb, and in the ID register (Ammolite-DTE
Interface Specification, section 3.2). It was made as ECO 1 on the routed
layout of release 1.1, which stays frozen and is rebuilt by the same flow:
the RTL, model and testbench changes are the patch `eco/eco1.patch`, the
ECO stage is the scripts under `eco/`, and `signoff/ammolite_dte_eco1.toml`
signs the ECO layout off against the same limits, with a frozen table on the
start and goals of its own (Ammolite-DTE Design Plan, section 13).

Release 1.2 is **not signed off**. Release 1.1 (run 11) stays the
signed-off release. Run 13, one `make signoff THREADS=12 RUN_NAME="run 13"
SIGNOFF_ARGS=--record` from a clean clone of commit d701417 with an empty
build folder, rebuilt release 1.1's layout with the frozen flow and signed
it off again (SIGNOFF PASS, 28 checks, with run 11's figures, and every own
check and bad case passed), which shows that the frozen flow still rebuilds
it. Its ECO half repeated the trial exactly up to the setup step and then
stopped in the route of the resized cells, because the router's own pin
access, which ran for 22 resized cells whose masters no unchanged cell
shares, dropped the access point of an unchanged scan flop's SE pin
(DRT-1231). The setup step now steps such cells down to drives that have a
peer, which on the trial database leaves the worst new path at -13.7 ps
estimated, so the ECO still misses setup. There is therefore no ECO layout, no ECO sign-off run, no
`--release` run and no views of revision 2 (runs/run13.rst, and
signoff/pending for the two open items).

The ECO was first carried out by hand on run 11's routed database
(runs/eco1_trial.rst), which decided the tap buffers on frozen nets, the
setup step after the ECO route and the renamed start of the frozen
comparison. On that trial the ECO configuration's lock, size, structure,
design, placement, equiv, frozen, crossings, grid, parasitics, electrical,
corners, lvs, constrained, exceptions, clocks, sdc and macros checks passed,
setup missed by 219.7 ps before the setup step was added, and the own checks
and their bad cases passed on the trial layout, the scan flush once the ECO
folder was given the frozen chain lengths.

The ECO's own targets and the trial figures are given in the Ammolite-DTE
Design Plan, section 13, and in runs/eco1_trial.rst. Release 1.1's targets
against run 11 stand in runs/release.rst, section 1, and runs/run11.rst.

The own checks are listed in the Ammolite-DTE Verification, section 7.
The shift SDC declares D of every scan flop whose SE is held at 1 false; its proof is the case
analysis from which the list is built and the project's scan-flop check
(Ammolite-DTE Design Plan, section 3).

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
511fa67, took 601 s beside a 12-thread detailed route, with all eight steps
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
`SIGNOFF_ARGS=--record` records the run's figures. In run 11 the stages to
GDS took 2 h 11 min at `THREADS=12` (67 minutes of detailed route and 28 of
ECO) on a machine shared with other runs, and the sign-off run and own
checks 45 minutes more. `make views`
writes the hand-off views of the layout (GDS, LEF abstract with the M7 bands open, Liberty
at SS and FF each from a session of its own that leaves the ports' driving
cells out of the model, netlist, SPEF for each corner, SDC of both modes
with the offset table), and fails when one of them is not written. The Ammolite-DTE Integration Notes give the pins, budgets, clocks,
resets, scan, power and reserved M7 bands that the parent needs.
