SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := hawea_dbg
BUILD := build
export THREADS := 4

include flow/config.mk

# sources
export RTL_LIST := rtl/files.f
RTL_FILES := $(filter-out +% -%,$(shell sed -e 's:\(//\|\#\).*::' $(RTL_LIST) 2>/dev/null))
RTL_INPUTS := $(RTL_LIST) $(RTL_FILES) $(wildcard rtl/*.svh)

BENCH := tb/hawea_dbg_tb.sv
DESIGN_JSON := design.json
CASES := tests/cases
BENCH_TOP := hawea_dbg_tb

# clock periods of the bench runs in ns, design.json's unless given (make sim BENCH_PERIOD=0.833)
clock_period = $(shell python3 -c 'import json; print({clock["port"]: clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]}["$(1)"])')
BENCH_PERIOD := $(call clock_period,mclk)
BENCH_CCLK_PERIOD := $(call clock_period,cclk)
BENCH_FCLK_PERIOD := $(call clock_period,fclk)
BENCH_CLOCKS := +period_ns=$(BENCH_PERIOD) +cclk_period_ns=$(BENCH_CCLK_PERIOD) +fclk_period_ns=$(BENCH_FCLK_PERIOD)
SIM_MODELS := $(wildcard rtl/macros/*.v tests/models/*.v)

SIGNOFF_CONFIG := signoff/$(TOP).toml

export SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SIM_DIR := $(BUILD)/sim

# content stamps
# A stage reruns when the hash of its inputs changes, not when their dates do.
# The stamp is rewritten only when its text differs, so its date marks the last change.
stamp = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk

.PHONY: FORCE synth equivalence equivalence-placed sim sim-long sim-grades model floorplan place check check-fault early ci signoff clean

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_INPUTS) $(SDC_FILE) tools/synth.tcl flow/config.mk FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE))

# equivalence with the rtl
equivalence: $(BUILD)/equivalence/synth/pass

$(BUILD)/equivalence/synth/inputs.sha256 $(BUILD)/equivalence/synth/pass: EQUIVALENCE_NETLIST = $(SYNTH_NETLIST)
$(BUILD)/equivalence/synth/inputs.sha256 $(BUILD)/equivalence/synth/pass: EQUIVALENCE_HINTS = $(SYNTH_DIR)/stages
$(BUILD)/equivalence/synth/inputs.sha256: $(SYNTH_NETLIST) $(RTL_INPUTS) $(EQUIVALENCE_INPUTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

# testbench runs
sim: $(SIM_DIR)/pass

# runs too long for the sign-off bench and CI
LONG_RUNS := +test=timestamp +test=lost_count

sim-long: $(SIM_DIR)/long/pass

$(SIM_DIR)/inputs.sha256: $(RTL_INPUTS) $(BENCH) $(SIM_MODELS) $(wildcard $(CASES)/*) $(DESIGN_JSON) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(BENCH_CLOCKS))

# both runs at each mclk grade, in a folder of its own
SIM_GRADES := 0.938 0.833

sim-grades: $(addprefix sim-grade-,$(SIM_GRADES))

sim-grade-%: FORCE
	$(MAKE) -k sim sim-long BENCH_PERIOD=$* SIM_DIR=$(BUILD)/sim-$*

# model checks
ifeq ($(wildcard model/murphi/model.mk),)
model:
	@echo "model/murphi/model.mk is missing"; exit 1
else
include model/murphi/model.mk
endif

# layout
ifeq ($(wildcard flow/layout.mk),)
floorplan place check early equivalence-placed signoff:
	@echo "flow/layout.mk is missing, so there is no layout to build or check"; exit 1
else
include flow/layout.mk
include scripts/scripts.mk
include eco/eco.mk

floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF)

check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# the same check on a copy whose die is one outline step wider must fail on the outline
check-fault: $(PLACED_DEF)
	mkdir -p $(BUILD)/check_fault
	sed -e 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/echo "DIEAREA ( 0 0 ) ( $$((\1 + 2160)) \2 ) ;"/e' $(PLACED_DEF) > $(BUILD)/check_fault/wide.def
	grep -q '^DIEAREA ( 0 0 ) ( 252720 ' $(BUILD)/check_fault/wide.def
	if python3 scripts/check_floorplan.py $(BUILD)/check_fault/wide.def > $(BUILD)/check_fault/wide.txt; then \
	  echo "check-fault: the check passed a die of another size"; exit 1; fi
	grep '^FAIL fixed outline' $(BUILD)/check_fault/wide.txt

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

equivalence-placed: $(BUILD)/equivalence/placed/pass

$(BUILD)/equivalence/placed/inputs.sha256 $(BUILD)/equivalence/placed/pass: EQUIVALENCE_NETLIST = $(PLACED_NETLIST)
$(BUILD)/equivalence/placed/inputs.sha256 $(BUILD)/equivalence/placed/pass: EQUIVALENCE_HINTS = $(SYNTH_DIR)/stages
$(BUILD)/equivalence/placed/inputs.sha256: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_INPUTS) $(EQUIVALENCE_INPUTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

# the whole sign-off, from a clean checkout
# The sign-off and the own checks stand on lines of their own, since make -n runs every line that
# calls make, and both run before a failure of either is reported.
SIGNOFF_FAILURES := $(BUILD)/signoff_failures.txt

signoff: synth equivalence sim sim-long $(SIGNOFF_INPUTS)
	rm -f $(SIGNOFF_FAILURES)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || echo "the sign-off failed" >> $(SIGNOFF_FAILURES)
	$(MAKE) -k own-checks SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) MEASURED_LAYOUT=$(FINAL_DEF) \
	  || echo "an own check failed" >> $(SIGNOFF_FAILURES)
	@if [ -s $(SIGNOFF_FAILURES) ]; then cat $(SIGNOFF_FAILURES); exit 1; fi
endif

# continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) sim-grades
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) place
	$(MAKE) check
	$(MAKE) check-fault
	$(MAKE) early
	$(MAKE) equivalence-placed

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/sim $(BUILD)/sim-*
