# ----------------------------------------------------------------------------
# Makefile : Ammolite-DTE flow, synthesis to GDS and views
# ----------------------------------------------------------------------------
DESIGN       := ammolite_dte
BUILD_DIR    ?= build/$(DESIGN)
WINDOW_DEPTH ?= 4
THREADS      ?= 8
ROUTE_ITERATIONS ?=
FLOW_DIR     := flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FUNC  := constraints/func/$(DESIGN).sdc
SDC_SHIFT := constraints/shift/$(DESIGN).sdc
SDC_FILES := $(wildcard constraints/*/*.sdc)
# The flow reads the func SDC alone, which sources the common files; the
# shift SDC reaches sign-off only, so a change to it reruns no stage.
SDC_FLOW  := $(wildcard constraints/func/*.sdc constraints/common/*.sdc)
BAD_CASES := $(wildcard tests/cases/floorplan/*.tcl)

export DESIGN BUILD_DIR FLOW_DIR PLATFORM_DIR RTL_FILES WINDOW_DEPTH THREADS ROUTE_ITERATIONS
export SDC_FILE := $(SDC_FUNC)
export TMPDIR   := /tmp

YOSYS    := yosys
OPENROAD := openroad -no_init -exit

SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB  := $(BUILD_DIR)/2_floorplan.odb
PDN_DB        := $(BUILD_DIR)/3_pdn.odb
GLOBAL_DB     := $(BUILD_DIR)/4_1_global_place.odb
PLACED_DB     := $(BUILD_DIR)/4_place.odb
SCAN_DB       := $(BUILD_DIR)/4_2_scan.odb
TREE_DB       := $(BUILD_DIR)/5_1_cts.odb
CTS_DB        := $(BUILD_DIR)/5_cts.odb
GRT_DB        := $(BUILD_DIR)/6_1_grt.odb
ROUTE_DB      := $(BUILD_DIR)/6_2_route.odb
ECO_DB        := $(BUILD_DIR)/6_2_eco.odb
FILL_DB       := $(BUILD_DIR)/6_3_fill.odb
FINAL_DB      := $(BUILD_DIR)/6_final.odb
FINAL_GDS     := $(BUILD_DIR)/6_final.gds
VIEWS_DIR     := $(BUILD_DIR)/views

SETUP := $(FLOW_DIR)/setup.tcl
STAMP := $(BUILD_DIR)/stamps

# ============================================================================
# Content stamps
# ============================================================================
# The checkout is laid anew in every session while build/ persists, so a
# stage depends on a stamp that holds the hash of its inputs and changes
# only when their content does. INPUTS_<stage> lists the files, and the make
# variables that reach the stage are hashed with them.
INPUTS_1_synth          := $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script
INPUTS_2_floorplan      := $(SETUP) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl
INPUTS_3_pdn            := $(SETUP) $(FLOW_DIR)/pdn.tcl
INPUTS_4_1_global_place := $(SETUP) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_4_place          := $(SETUP) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_4_2_scan         := $(SETUP) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_5_1_cts          := $(SETUP) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_gate_split.tcl $(FLOW_DIR)/bisect.tcl $(FLOW_DIR)/fanout_tree.tcl $(FLOW_DIR)/macro_clocks.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_5_cts            := $(SETUP) $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/slew_margin.tcl $(FLOW_DIR)/macro_clocks.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_6_1_grt          := $(SETUP) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_clocks.tcl $(FLOW_DIR)/slew_margin.tcl $(FLOW_DIR)/hold_tighten.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_6_2_route        := $(SETUP) $(FLOW_DIR)/detail_route.tcl
INPUTS_6_2_eco          := $(SETUP) $(FLOW_DIR)/eco_timing.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/bisect.tcl $(FLOW_DIR)/names.tcl $(FLOW_DIR)/hold_tighten.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_6_3_fill         := $(SETUP) $(FLOW_DIR)/fill.tcl
INPUTS_6_final          := $(SETUP) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/names.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FLOW)
INPUTS_6_gds            := $(FLOW_DIR)/gds.py

.PHONY: FORCE
FORCE:

$(STAMP)/%.hash: FORCE
	@mkdir -p $(STAMP)
	@{ echo "WINDOW_DEPTH=$(WINDOW_DEPTH) PLATFORM_DIR=$(PLATFORM_DIR)"; md5sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ROUTE_ITERATIONS (empty for a full route) reaches the detailed route alone.
$(STAMP)/6_2_route.hash: FORCE
	@mkdir -p $(STAMP)
	@{ echo "WINDOW_DEPTH=$(WINDOW_DEPTH) PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)"; md5sum $(INPUTS_6_2_route); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ============================================================================
# Stage runner
# ============================================================================
# $(call stage,NAME,COMMAND) logs the command, records its wall time and
# shows the end of the log on failure.
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports/times
	@echo "=== $(1)"
	@start=$$(date +%s); \
	if $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	  printf "%-18s %6d s\n" $(1) $$(( $$(date +%s) - start )) | tee $(BUILD_DIR)/reports/times/$(1).txt; \
	else \
	  tail -30 $(BUILD_DIR)/logs/$(1).log; \
	  echo "=== $(1) FAILED, see $(BUILD_DIR)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

# $(call check,NAME,COMMAND) prints the verdict lines of a check and keeps
# its exit status.
define check
	@mkdir -p $(BUILD_DIR)/logs
	@echo "=== $(1)"
	@$(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE|      |CI-PLACE|CHECK-FLOORPLAN|check_floorplan:|Error)' $(BUILD_DIR)/logs/$(1).log; \
	exit $$status
endef

# ============================================================================
# Flow stages
# ============================================================================
.PHONY: synth floorplan pdn global-place place scan cts grt route eco final gds times

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
place: $(PLACED_DB)
scan: $(SCAN_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(SYNTH_NETLIST): $(STAMP)/1_synth.hash
	$(call stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.txt

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(STAMP)/2_floorplan.hash
	$(call stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)
	@cat $(BUILD_DIR)/reports/floorplan.txt

$(PDN_DB): $(FLOORPLAN_DB) $(STAMP)/3_pdn.hash
	$(call stage,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(GLOBAL_DB): $(PDN_DB) $(STAMP)/4_1_global_place.hash
	$(call stage,4_1_global_place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

$(PLACED_DB): $(GLOBAL_DB) $(STAMP)/4_place.hash
	$(call stage,4_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)
	@cat $(BUILD_DIR)/reports/4_place_wns.txt

$(SCAN_DB): $(PLACED_DB) $(STAMP)/4_2_scan.hash
	$(call stage,4_2_scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)
	@cat $(BUILD_DIR)/reports/scan_chains.txt

$(TREE_DB): $(SCAN_DB) $(STAMP)/5_1_cts.hash
	$(call stage,5_1_cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(CTS_DB): $(TREE_DB) $(STAMP)/5_cts.hash
	$(call stage,5_cts,$(OPENROAD) $(FLOW_DIR)/cts_repair.tcl)
	@cat $(BUILD_DIR)/reports/5_cts_wns.txt

$(GRT_DB): $(CTS_DB) $(STAMP)/6_1_grt.hash
	$(call stage,6_1_grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)
	@cat $(BUILD_DIR)/reports/6_1_grt_wns.txt

$(ROUTE_DB): $(GRT_DB) $(STAMP)/6_2_route.hash
	$(call stage,6_2_route,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# The ECO passes the routed database through unchanged when nothing needs
# repair, and fails when its route leaves a marker or an open net. The
# second round reads the extracted result of the first and passes it
# through unless hold is still under 2 ps or a slew or capacitance limit is
# broken, so it costs only the extraction and the timing when the first
# round has met the margin.
$(ECO_DB): $(ROUTE_DB) $(STAMP)/6_2_eco.hash
	$(call stage,6_2_eco_1_timing,env ECO_INPUT=6_2_route ECO_OUTPUT=6_2_eco_1 $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl)
	$(call stage,6_2_eco_1,env ECO_INPUT=6_2_route ECO_OUTPUT=6_2_eco_1 $(OPENROAD) $(FLOW_DIR)/eco.tcl)
	@cat $(BUILD_DIR)/reports/6_2_eco_1.txt
	$(call stage,6_2_eco_timing,env ECO_INPUT=6_2_eco_1 ECO_OUTPUT=6_2_eco $(OPENROAD) $(FLOW_DIR)/eco_timing.tcl)
	$(call stage,6_2_eco,env ECO_INPUT=6_2_eco_1 ECO_OUTPUT=6_2_eco $(OPENROAD) $(FLOW_DIR)/eco.tcl)
	@cat $(BUILD_DIR)/reports/6_2_eco.txt

$(FILL_DB): $(ECO_DB) $(STAMP)/6_3_fill.hash
	$(call stage,6_3_fill,$(OPENROAD) $(FLOW_DIR)/fill.tcl)

$(FINAL_DB): $(FILL_DB) $(STAMP)/6_final.hash
	$(call stage,6_final,$(OPENROAD) $(FLOW_DIR)/final.tcl)
	@cat $(BUILD_DIR)/reports/6_final_wns.txt

$(FINAL_GDS): $(FINAL_DB) $(STAMP)/6_gds.hash
	$(call stage,6_gds,klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd out_file=$@ -rd platform=$(PLATFORM_DIR) -r $(FLOW_DIR)/gds.py)

times:
	@cat $(BUILD_DIR)/reports/times/*.txt

# ============================================================================
# Checks
# ============================================================================
.PHONY: ci-place ci-func ci-shift ci-physical check-floorplan check-floorplan-bad

# CI stops after global placement, and fails on an unconstrained endpoint or
# a query that matches nothing in either mode, on a misplaced macro, or on a
# supply that does not reach the grid. The three sessions share no file, so
# CI runs them side by side with -j 3.
ci-place: ci-func ci-shift ci-physical

ci-func: $(GLOBAL_DB)
	$(call check,ci_func,env CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_FUNC) $(OPENROAD) $(FLOW_DIR)/ci_constraints.tcl)

ci-shift: $(GLOBAL_DB)
	$(call check,ci_shift,env CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_SHIFT) CHECK_FREE_PORTS=scan_en $(OPENROAD) $(FLOW_DIR)/ci_constraints.tcl)

ci-physical: $(GLOBAL_DB)
	$(call check,ci_physical,env CHECK_DB=$(GLOBAL_DB) $(OPENROAD) $(FLOW_DIR)/ci_physical.tcl)

# The legalized database is checked when it is newer than the global one.
check-floorplan: $(GLOBAL_DB)
	$(call check,check_floorplan,env CHECK_DB=$$(if [ $(PLACED_DB) -nt $(GLOBAL_DB) ]; then echo $(PLACED_DB); else echo $(GLOBAL_DB); fi) \
	  $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl)

# Each bad case breaks one target in a copy of the design in memory, and the
# check must fail on exactly that target.
check-floorplan-bad: $(GLOBAL_DB)
	@mkdir -p $(BUILD_DIR)/logs
	@test -n "$(BAD_CASES)" || { echo "no bad cases in tests/cases/floorplan"; exit 1; }
	@missed=0; \
	for case in $(BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# Expected failure: *//p' $$case); \
	  log=$(BUILD_DIR)/logs/check_floorplan_bad_$$name.log; \
	  if CHECK_DB=$(GLOBAL_DB) CHECK_CASE=$$case $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $$log 2>&1; then \
	    echo "MISSED  $$name: the check passed"; missed=$$((missed + 1)); \
	  elif [ -z "$$expected" ] || ! grep -q "^FAIL  $$expected " $$log; then \
	    echo "MISSED  $$name: $$expected did not fail"; grep '^FAIL' $$log; missed=$$((missed + 1)); \
	  else \
	    echo "CAUGHT  $$name: $$(grep "^FAIL  $$expected " $$log)"; \
	  fi; \
	done; \
	if [ $$missed -gt 0 ]; then echo "CHECK-FLOORPLAN-BAD FAIL: $$missed cases missed"; exit 1; fi; \
	echo "CHECK-FLOORPLAN-BAD PASS"

# ============================================================================
# Testbench bad cases
# ============================================================================
# Sign-off builds and judges the testbench itself. This build serves only the
# bad cases of the testbench's own checks, each a set of plusargs that must
# make the run fail on the line that the case names.
.PHONY: bench-bad

BENCH_DIR   := $(BUILD_DIR)/bench
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_CASES := $(wildcard tests/cases/bench/*.args)
BENCH_BIN   := $(BENCH_DIR)/obj/Vammolite_dte_tb

# The clock gate and clock mux wrappers instantiate kit cells. The gate's
# model is written by hand, and the mux's two cells come from the Liberty.
$(BENCH_DIR)/cells.v:
	@mkdir -p $(BENCH_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_*.lib*); \
	  read_liberty -ignore_miss_func $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib*); \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(BENCH_BIN): $(BENCH_DIR)/cells.v $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/models/*)
	@mkdir -p $(BUILD_DIR)/logs
	@echo "=== bench_build"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j $(THREADS) --Mdir $(BENCH_DIR)/obj --top-module ammolite_dte_tb \
	  $(BENCH_DIR)/cells.v tb/models/asap7_icg.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
	  $(RTL_FILES) $(BENCH_FILES) > $(BUILD_DIR)/logs/bench_build.log 2>&1 || \
	  { tail -30 $(BUILD_DIR)/logs/bench_build.log; echo "=== bench_build FAILED"; exit 1; }

bench-bad: $(BENCH_BIN)
	@mkdir -p $(BUILD_DIR)/logs
	@missed=0; \
	for case in $(BENCH_CASES); do \
	  name=$$(basename $$case .args); \
	  expected=$$(sed -n 's/^# Expected failure: *//p' $$case); \
	  log=$(BUILD_DIR)/logs/bench_bad_$$name.log; \
	  $(BENCH_BIN) +period_ns=1.25 $$(grep -v '^#' $$case) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log; then echo "MISSED  $$name: the run passed"; missed=$$((missed + 1)); \
	  elif [ -z "$$expected" ] || ! grep -q "^BENCH FAIL at [0-9.]* ns: $$expected" $$log; then \
	    echo "MISSED  $$name: '$$expected' did not fail"; missed=$$((missed + 1)); \
	  else echo "CAUGHT  $$name: $$(grep -m1 "^BENCH FAIL at [0-9.]* ns: $$expected" $$log)"; fi; \
	done; \
	if [ -z "$(BENCH_CASES)" ]; then echo "MISSED  no bad case under tests/cases/bench"; missed=1; fi; \
	if [ $$missed -gt 0 ]; then echo "BENCH-BAD FAIL: $$missed cases missed"; exit 1; fi; \
	echo "BENCH-BAD PASS"

# ============================================================================
# Own sign-off checks
# ============================================================================
# These cover the targets that the signoff command does not measure. Each
# has a bad case under tests/cases/ that must fail.
.PHONY: check-clocks check-cells check-scan check-xstate check-scan-function check-scan-function-bad check-ci-retry macro-hold own-checks own-checks-bad

# The checks rebuild the layout that they read, unless OWN_CHECK_DEPS is set
# empty to read a build folder as it stands.
OWN_CHECK_DEPS ?= $(FLOORPLAN_DB) $(FINAL_DB)

CHECK_ENV := CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD_DIR)/6_final.spef CHECK_SDC=$(SDC_FUNC)
CELLS_ENV := CHECK_DB=$(FINAL_DB) CHECK_FLOORPLAN_DB=$(FLOORPLAN_DB)

# The clock check also writes the achieved offsets into the run record,
# naming the run by RUN_NAME (for example RUN_NAME="run 9").
RUN_NAME ?= $(notdir $(BUILD_DIR))
OFFSET_RECORD := runs/clock_offsets.rst

check-clocks: $(OWN_CHECK_DEPS)
	$(call check,check_clocks,env $(CHECK_ENV) CHECK_REPORT=$(BUILD_DIR)/reports/clock_offsets.txt \
	  CHECK_RECORD=$(OFFSET_RECORD) CHECK_RUN="$(RUN_NAME)" $(OPENROAD) scripts/check_clocks.tcl)
	@cat $(BUILD_DIR)/reports/clock_offsets.txt

# The utilization target is read at the floorplan, and the routed figure is
# reported beside it.
check-cells: $(OWN_CHECK_DEPS)
	$(call check,check_cells,env $(CELLS_ENV) $(OPENROAD) scripts/check_cells.tcl)

check-scan: $(OWN_CHECK_DEPS)
	$(call check,check_scan,scripts/netlist_sim.sh scan $(BUILD_DIR)/6_final.v $(BUILD_DIR))

check-xstate: $(OWN_CHECK_DEPS)
	$(call check,check_xstate,scripts/netlist_sim.sh xcheck $(BUILD_DIR)/6_final.v $(BUILD_DIR))

# The shift SDC's false path on D of the scan flops holds only if SE = 1
# selects SI alone in every SDFH cell. This reads the kit's Liberty and needs
# no build; with a netlist it also covers every SDFH master used there.
SCAN_FUNCTION := python3 scripts/check_scan_function.py $(PLATFORM_DIR)
SCAN_FUNCTION_CASES := $(wildcard tests/cases/scan_function/*.lib)

check-scan-function:
	@mkdir -p $(BUILD_DIR)/logs
	$(call check,check_scan_function,$(SCAN_FUNCTION) $(if $(wildcard $(BUILD_DIR)/6_final.v),--netlist $(BUILD_DIR)/6_final.v))

check-scan-function-bad:
	@mkdir -p $(BUILD_DIR)/logs
	@missed=0; \
	for case in $(SCAN_FUNCTION_CASES); do \
	  name=$$(basename $$case); \
	  expected=$$(sed -n 's/^# Expected failure: *//p' $$case); \
	  log=$(BUILD_DIR)/logs/bad_$$name.log; \
	  if $(SCAN_FUNCTION) --case $$case > $$log 2>&1; then echo "MISSED  $$name: the check passed"; missed=$$((missed + 1)); \
	  elif [ -z "$$expected" ] || ! grep -q "^FAIL  *$$expected" $$log; then echo "MISSED  $$name: $$expected did not fail"; missed=$$((missed + 1)); \
	  else echo "CAUGHT  $$name: $$(grep -m1 "^FAIL  *$$expected" $$log)"; fi; \
	done; \
	if [ -z "$(SCAN_FUNCTION_CASES)" ]; then echo "MISSED  no bad case for the scan-flop function check"; missed=1; fi; \
	if [ $$missed -gt 0 ]; then echo "CHECK-SCAN-FUNCTION-BAD FAIL: $$missed cases missed"; exit 1; fi; \
	echo "CHECK-SCAN-FUNCTION-BAD PASS"

# The hold margin at the macro inputs of each offset group goes into the run
# record. It is a report with no limit of its own, and fails only when it
# finds no hold path to a group.
macro-hold: $(OWN_CHECK_DEPS)
	$(call check,macro_hold,env $(CHECK_ENV) CHECK_REPORT=$(BUILD_DIR)/reports/macro_hold.txt $(OPENROAD) scripts/macro_hold.tcl)
	@grep '^FIGURE' $(BUILD_DIR)/logs/macro_hold.log
	@cat $(BUILD_DIR)/reports/macro_hold.txt

# CI's rule for running the mutant check a second time (scripts/ci_retry.py)
# must take the one start failure of signoff's mutant check and nothing else:
# each case names the decision that it expects.
check-ci-retry:
	@missed=0; \
	for case in tests/cases/ci_retry/*.json; do \
	  name=$$(basename $$case); \
	  expected=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  got=$$(python3 scripts/ci_retry.py $$case); \
	  if [ "$${got%%  *}" = "$$expected" ]; then echo "AS EXPECTED  $$name: $$got"; \
	  else echo "WRONG  $$name: expected $$expected, got $$got"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -gt 0 ]; then echo "CHECK-CI-RETRY FAIL: $$missed cases decided wrongly"; exit 1; fi; \
	echo "CHECK-CI-RETRY PASS"

own-checks: check-clocks check-cells check-scan check-xstate check-scan-function macro-hold

# Each bad case must make its own check fail on the line that it names. The
# clock cases write their offset section into a copy of the run record. A
# missed case fails the target only after the other two groups have run.
own-checks-bad: $(OWN_CHECK_DEPS)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@missed=0; \
	for case in tests/cases/clocks/*.tcl tests/cases/cells/*.tcl tests/cases/scan/*.sed tests/cases/xstate/*.sed; do \
	  test -e $$case || continue; \
	  name=$$(basename $$case); \
	  expected=$$(sed -n 's/^# Expected failure: *//p' $$case); \
	  log=$(BUILD_DIR)/logs/bad_$$name.log; \
	  case $$case in \
	    */clocks/*) record=$(BUILD_DIR)/reports/clock_offsets_$${name%.tcl}.rst; cp $(OFFSET_RECORD) $$record; \
	                env $(CHECK_ENV) CHECK_CASE=$$case CHECK_REPORT=$(BUILD_DIR)/reports/clock_offsets_bad.txt \
	                  CHECK_RECORD=$$record CHECK_RUN="$(RUN_NAME) with $$name" $(OPENROAD) scripts/check_clocks.tcl > $$log 2>&1 ;; \
	    */cells/*)  env $(CELLS_ENV) CHECK_CASE=$$case $(OPENROAD) scripts/check_cells.tcl > $$log 2>&1 ;; \
	    */scan/*)   scripts/netlist_sim.sh scan $(BUILD_DIR)/6_final.v $(BUILD_DIR) $$case > $$log 2>&1 ;; \
	    */xstate/*) scripts/netlist_sim.sh xcheck $(BUILD_DIR)/6_final.v $(BUILD_DIR) $$case > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "MISSED  $$name: the check passed"; missed=$$((missed + 1)); \
	  elif ! grep -q "^FAIL  *$$expected" $$log; then echo "MISSED  $$name: $$expected did not fail"; missed=$$((missed + 1)); \
	  else echo "CAUGHT  $$name: $$(grep -m1 "^FAIL  *$$expected" $$log)"; fi; \
	done; \
	status=0; \
	if [ $$missed -gt 0 ]; then echo "OWN-CHECKS-BAD FAIL: $$missed cases missed"; status=1; \
	else echo "OWN-CHECKS-BAD PASS"; fi; \
	$(MAKE) --no-print-directory check-scan-function-bad || status=1; \
	$(MAKE) --no-print-directory bench-bad || status=1; \
	exit $$status

# ============================================================================
# Sign-off, views and models
# ============================================================================
.PHONY: signoff views model

# Rebuilds every stage that its inputs call for, then runs the whole
# sign-off configuration and the project's own checks. It takes hours and
# stays out of CI. SIGNOFF_ARGS reaches the signoff command, for example
# --record to write the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks own-checks-bad || status=1; \
	exit $$status

views: $(FINAL_GDS)
	$(call stage,views,sh scripts/write_views.sh $(BUILD_DIR) $(VIEWS_DIR))

model:
	$(MAKE) -C model model

# ============================================================================
# Size and layout pictures
# ============================================================================
.PHONY: unit-area cell-origin pictures

# Cells and area by unit, from a synthesis of the same RTL that keeps the
# units as modules. No stage reads its result.
unit-area:
	$(call stage,unit_area,$(YOSYS) -c scripts/unit_area.tcl)
	@cat $(BUILD_DIR)/reports/unit_area.txt

# The next two only read BUILD_DIR, so they can be pointed at the build
# folder of an earlier run, for example
#   make pictures BUILD_DIR=build/ammolite_dte_run8 RUN=run8
cell-origin:
	@openroad -python -exit scripts/cell_origin.py \
	  $(wildcard $(PLACED_DB) $(SCAN_DB) $(TREE_DB) $(CTS_DB) $(GRT_DB) $(ROUTE_DB)) 2>&1 | grep -E '^(database|[0-9]_)'

RUN ?= $(notdir $(BUILD_DIR))
pictures:
	@test -f $(CTS_DB) -a -f $(ROUTE_DB) || { echo "pictures need $(CTS_DB) and $(ROUTE_DB)"; exit 1; }
	openroad -python -exit $(FLOW_DIR)/render_layout.py $(CTS_DB) runs/$(RUN)_placed.png \
	  "$(RUN), placed with the clock tree ($(notdir $(CTS_DB)))"
	openroad -python -exit $(FLOW_DIR)/render_layout.py $(ROUTE_DB) runs/$(RUN)_routed.png \
	  "$(RUN), routed ($(notdir $(ROUTE_DB)))"
