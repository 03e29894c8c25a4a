# ----------------------------------------------------------------------------
# Makefile : Ammolite-DTE flow, synthesis to placement
# ----------------------------------------------------------------------------
DESIGN       := ammolite_dte
BUILD_DIR    := build/$(DESIGN)
FLOW_DIR     := flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC  := constraints/func/$(DESIGN).sdc
SDC_SHIFT := constraints/shift/$(DESIGN).sdc
SDC_FILES := $(wildcard constraints/*/*.sdc)
BAD_CASES := $(wildcard tests/cases/floorplan/*.tcl)

export DESIGN BUILD_DIR FLOW_DIR PLATFORM_DIR RTL_FILES
export SDC_FILE := $(SDC_FUNC)
export TMPDIR   := /tmp

YOSYS    := yosys
OPENROAD := openroad -no_init -exit

SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB  := $(BUILD_DIR)/2_floorplan.odb
PDN_DB        := $(BUILD_DIR)/3_pdn.odb
GLOBAL_DB     := $(BUILD_DIR)/4_1_global_place.odb
PLACED_DB     := $(BUILD_DIR)/4_place.odb

SETUP := $(FLOW_DIR)/setup.tcl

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
	grep -E '^(PASS|FAIL|      |CI-PLACE|CHECK-FLOORPLAN|check_floorplan:|Error)' $(BUILD_DIR)/logs/$(1).log; \
	exit $$status
endef

# ============================================================================
# Flow stages
# ============================================================================
.PHONY: synth floorplan pdn global-place place times

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global-place: $(GLOBAL_DB)
place: $(PLACED_DB)

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script
	$(call stage,1_synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
	@cat $(BUILD_DIR)/reports/synth_cells.txt

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SETUP) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl
	$(call stage,2_floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)
	@cat $(BUILD_DIR)/reports/floorplan.txt

$(PDN_DB): $(FLOORPLAN_DB) $(SETUP) $(FLOW_DIR)/pdn.tcl
	$(call stage,3_pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

$(GLOBAL_DB): $(PDN_DB) $(SETUP) $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FILES)
	$(call stage,4_1_global_place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

$(PLACED_DB): $(GLOBAL_DB) $(SETUP) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FILES)
	$(call stage,4_place,$(OPENROAD) $(FLOW_DIR)/place.tcl)
	@cat $(BUILD_DIR)/reports/4_place_wns.txt

times:
	@cat $(BUILD_DIR)/reports/times/*.txt

# ============================================================================
# Checks
# ============================================================================
.PHONY: ci-place check-floorplan check-floorplan-bad

# CI stops after global placement, and fails on an unconstrained endpoint or
# a query that matches nothing in either mode, on a misplaced macro, or on a
# supply that does not reach the grid.
ci-place: $(GLOBAL_DB)
	$(call check,ci_func,env CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_FUNC) $(OPENROAD) $(FLOW_DIR)/ci_constraints.tcl)
	$(call check,ci_shift,env CHECK_DB=$(GLOBAL_DB) CHECK_SDC=$(SDC_SHIFT) CHECK_FREE_PORTS=scan_en $(OPENROAD) $(FLOW_DIR)/ci_constraints.tcl)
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
