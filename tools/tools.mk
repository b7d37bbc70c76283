SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
EQUIVALENCE_INPUTS := tools/eqcheck/job.yaml.in tools/eqcheck/remove_ports.py
GATING_INPUTS := tools/gating_gates.tcl tools/eqcheck/gating.yaml.in

TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQCHECK) --version)

# synthesis
SYNTH_FLAGS := --run-record $(SYNTH_DIR)/run.json

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/reports/summary.txt

# layout, for the scripts in flow/
# --no-guess turns a constraint that matches nothing into an error
PNR_RUN = $(PNR) --no-guess -threads $(THREADS) -no_splash -exit
export PNR_HOOK_DIR := tools/hooks

# simulation
# The crossing guards' handshake loop has no reset, so four-state runs start
# those instances from random two-state values, as a chip powers up.
SIM_FLAGS := --threads $(THREADS) --seed 1 --cache $(SIM_DIR)/cache \
  --two-state=random:1 --two-state-module crossing_guard

$(SIM_DIR)/pass: $(SIM_DIR)/inputs.sha256
	rm -f $@ $(SIM_DIR)/run*.log
	python3 -c 'import json; [print(args) for args in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	status=0; number=0; \
	while read -r arguments; do \
	  number=$$((number + 1)); \
	  log=$(SIM_DIR)/run$$number.log; \
	  if $(SIM) sim $(SIM_FLAGS) -f $(RTL_LIST) $(SIM_MODELS) $(SIM_CHECKERS) $(BENCH) --top $(BENCH_TOP) $$arguments $(BENCH_CLOCKS) > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$arguments"; \
	  else echo "FAIL  $$arguments  ($$log)"; status=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status
	touch $@

$(SIM_DIR)/long/pass: $(SIM_DIR)/inputs.sha256
	mkdir -p $(@D)
	rm -f $@ $(@D)/*.log
	status=0; \
	for arguments in $(LONG_RUNS); do \
	  log=$(@D)/$${arguments#+test=}.log; \
	  start=$$(date +%s); \
	  if $(SIM) sim $(SIM_FLAGS) -f $(RTL_LIST) $(SIM_MODELS) $(SIM_CHECKERS) $(BENCH) --top $(BENCH_TOP) $$arguments $(BENCH_CLOCKS) > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$arguments  $$(( $$(date +%s) - start )) s"; \
	  else echo "FAIL  $$arguments  ($$log)"; status=1; fi; \
	done; \
	exit $$status
	touch $@

# compressor queue bench and its faults
QUEUE_SIM_FLAGS := --threads $(THREADS) --seed 1 --cache $(QUEUE_DIR)/cache

$(QUEUE_DIR)/pass: $(QUEUE_DIR)/inputs.sha256
	rm -f $@
	if $(SIM) sim $(QUEUE_SIM_FLAGS) $(QUEUE_RTL) $(QUEUE_MODELS) $(QUEUE_BENCH) --top $(QUEUE_BENCH_TOP) > $(@D)/run.log 2>&1 \
	  && [ "$$(tail -n 1 $(@D)/run.log)" = "BENCH PASS" ]; then grep '^\[' $(@D)/run.log; \
	else echo "FAIL  $(QUEUE_BENCH_TOP)  ($(@D)/run.log)"; exit 1; fi
	touch $@

# every fault must fail the bench with its expected message
sim-queue-fault: $(QUEUE_FAULT_RTL) $(QUEUE_RTL) $(QUEUE_BENCH) $(QUEUE_MODELS)
	@test -n "$(QUEUE_FAULTS)" || { echo "no fault in tests/faults"; exit 1; }
	@status=0; \
	for fault in $(QUEUE_FAULTS); do \
	  log=$(QUEUE_DIR)/faults/$$fault/run.log; \
	  expect=$$(sed -n 's/^# expect: //p' tests/faults/$$fault.sed); \
	  $(SIM) sim $(QUEUE_SIM_FLAGS) $(filter-out rtl/trace_compressor.sv,$(QUEUE_RTL)) $(QUEUE_DIR)/faults/$$fault/trace_compressor.sv \
	    $(QUEUE_MODELS) $(QUEUE_BENCH) --top $(QUEUE_BENCH_TOP) > $$log 2>&1; \
	  if [ -n "$$expect" ] && ! grep -q -x "BENCH PASS" $$log && grep -q -F "$$expect" $$log; then \
	    echo "fault $$fault: caught ($$expect)"; \
	  else \
	    echo "fault $$fault: NOT CAUGHT, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# equivalence
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below. Scan outputs
# are taken off both sides because the chains are stitched after synthesis.
# Where the reference holds x (the findings say so), any value may match it.
comma := ,
EQCHECK_LIBERTY := $(subst ' ','$(comma) ',$(strip $(foreach file,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),'$(file)')))

$(BUILD)/equivalence/%/pass: $(BUILD)/equivalence/%/inputs.sha256
	rm -rf $(@D)/ref $(@D)/net $(@D)/stages $@
	mkdir -p $(@D)/ref $(@D)/net
	$(SYNTH) ref --top $(TOP) $(foreach file,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),--lib $(file)) \
	  --remove-port scan_out --findings $(@D)/ref/findings.txt -o $(@D)/ref/$(TOP).v -f $(RTL_LIST)
	python3 tools/eqcheck/remove_ports.py scan_out < $(EQUIVALENCE_NETLIST) > $(@D)/net/$(TOP).v
	$(if $(EQUIVALENCE_HINTS),cp -r $(EQUIVALENCE_HINTS) $(@D)/stages)
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/ref/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@HINTS@|$(if $(EQUIVALENCE_HINTS),'stages')|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  tools/eqcheck/job.yaml.in > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQCHECK) --config job.yaml
	touch $@

# gating proof against the ungated RTL
# The checker reads word-level cells in the golden alone, and the reference names its registers by
# number, so pairing by name fails. Both texts are therefore read to generic gates, whose
# registers carry the names of the source.
$(GATING_DIR)/%/gates/$(TOP).gates.v: $(GATING_DIR)/%/rtl/files.f
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) tools/gating_gates.tcl $< $@ $(GATING_DEFINE) > $(@D)/gates.log 2>&1 || { tail -n 20 $(@D)/gates.log; exit 1; }

gating_job = sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@CANDIDATE@|$(1)|g" tools/eqcheck/gating.yaml.in > $(GATING_DIR)/$(1)/job.yaml

$(GATING_DIR)/%/pass: $(GATING_DIR)/ungated/gates/$(TOP).gates.v $(GATING_DIR)/%/gates/$(TOP).gates.v
	rm -f $@
	$(call gating_job,$*)
	cd "$$(realpath $(GATING_DIR))" && $(EQCHECK) --config $*/job.yaml
	touch $@

# each fault must end as not equivalent (exit 1) with its expected line
gating-proof-faults:
	@test -n "$(GATING_PROOF_FAULTS)" || { echo "no fault in $(GATING_FAULT_DIR)/proof"; exit 1; }
	status=0; \
	for fault in $(GATING_PROOF_FAULTS); do \
	  $(call gating_job,faults/$$fault); \
	  expect=$(call fault_expect,proof,$$fault); \
	  (cd "$$(realpath $(GATING_DIR))" && $(EQCHECK) --config faults/$$fault/job.yaml) > $(GATING_DIR)/faults/$$fault/eqcheck.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q -F "$$expect" $(GATING_DIR)/faults/$$fault/eqcheck.txt; then \
	    echo "fault $$fault: caught ($$expect)"; \
	  else \
	    echo "fault $$fault: NOT CAUGHT (exit $$code), see $(GATING_DIR)/faults/$$fault/eqcheck.txt"; status=1; \
	  fi; \
	done; \
	exit $$status

# tools the flow needs on the machine
.PHONY: tools-present
tools-present:
	@for tool in signoff $(SYNTH) $(PNR) $(SIM) $(EQCHECK) verilator openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# equivalence of two netlists of the block, register by register, in functional mode
# For a release made another way (an ECO, a respin): both lose their scan outputs and hold scan_en at 0.
EQUIVALENCE_PAIR_DIR := $(BUILD)/equivalence/pair

.PHONY: equivalence-netlists
equivalence-netlists:
	@test -n "$(GOLDEN_NETLIST)" -a -n "$(CANDIDATE_NETLIST)" || { echo "give GOLDEN_NETLIST and CANDIDATE_NETLIST"; exit 1; }
	rm -rf $(EQUIVALENCE_PAIR_DIR)
	mkdir -p $(EQUIVALENCE_PAIR_DIR)/golden $(EQUIVALENCE_PAIR_DIR)/candidate
	python3 tools/eqcheck/remove_ports.py scan_out < $(GOLDEN_NETLIST) > $(EQUIVALENCE_PAIR_DIR)/golden/$(TOP).v
	python3 tools/eqcheck/remove_ports.py scan_out < $(CANDIDATE_NETLIST) > $(EQUIVALENCE_PAIR_DIR)/candidate/$(TOP).v
	sha256sum $(GOLDEN_NETLIST) $(CANDIDATE_NETLIST) | tee $(EQUIVALENCE_PAIR_DIR)/inputs.sha256
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck/pair.yaml.in > $(EQUIVALENCE_PAIR_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_PAIR_DIR))" && $(EQCHECK) --config job.yaml
