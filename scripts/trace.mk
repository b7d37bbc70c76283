# traces on a built layout (RELEASE, the build folder by default): the hold cells charged to scan shift and
# where they came from, and the worst mclk setup paths on the hand-off SPEF against the sign-off's extraction
RELEASE ?= $(BUILD)
ANALYSIS_OUT ?= $(SCRIPTS_DIR)/trace
export RELEASE
# the release's hand-off constraints at the grade traced, the layout's grade by default
RELEASE_SDC_DIR ?= $(RELEASE)/handoff/mclk_$(MCLK_GRADE)
export RELEASE_SDC_DIR

.PHONY: trace-shift-hold trace-shift-hold-removed trace-shift-stage trace-mclk-setup

# hold cells charged to scan shift, at each corner
trace-shift-hold:
	mkdir -p $(ANALYSIS_OUT)
	for corner in $(MODEL_CORNERS); do \
	  HOLD_CORNER=$$corner SHIFT_HOLD_REPORT=$(ANALYSIS_OUT)/shift_hold_$$corner.txt \
	    $(PNR_RUN) scripts/shift_hold_cells.tcl > $(ANALYSIS_OUT)/shift_hold_$$corner.log 2>&1 \
	    || { tail -n 20 $(ANALYSIS_OUT)/shift_hold_$$corner.log; exit 1; }; \
	done

# shift hold with the shift stage's cells taken out, at each corner
trace-shift-hold-removed:
	mkdir -p $(ANALYSIS_OUT)
	for corner in $(MODEL_CORNERS); do \
	  HOLD_CORNER=$$corner REMOVED_REPORT=$(ANALYSIS_OUT)/shift_removed_$$corner.txt \
	    $(PNR_RUN) scripts/shift_hold_removed.tcl > $(ANALYSIS_OUT)/shift_removed_$$corner.log 2>&1 \
	    || { tail -n 20 $(ANALYSIS_OUT)/shift_removed_$$corner.log; exit 1; }; \
	done

# the shift stage's own view before its repair, on the clock tree layout
trace-shift-stage:
	mkdir -p $(ANALYSIS_OUT)
	PNR_DIR=$(RELEASE)/pnr STAGE_REPORT=$(ANALYSIS_OUT)/shift_stage.txt \
	  $(PNR_RUN) scripts/shift_stage_view.tcl > $(ANALYSIS_OUT)/shift_stage.log 2>&1 \
	  || { tail -n 20 $(ANALYSIS_OUT)/shift_stage.log; exit 1; }

# worst mclk setup paths at SS on the hand-off netlist and constraints, with the hand-off SPEF and
# with the sign-off's extraction, each timed with joined inputs (the router's default) and apart
SIGNOFF_SPEF ?= $(RELEASE)/signoff/$(TOP)/parasitics/SS.spef
MCLK_RUNS := handoff_joint handoff_apart signoff_joint signoff_apart

trace-mclk-setup:
	mkdir -p $(ANALYSIS_OUT)
	for run in $(MCLK_RUNS); do \
	  spef=$(RELEASE)/handoff/$(TOP).spef; [ $${run%_*} = signoff ] && spef=$(SIGNOFF_SPEF); \
	  joint=1; [ $${run#*_} = apart ] && joint=0; \
	  PATH_SPEF=$$spef PATH_JOINT_INPUTS=$$joint PATH_REPORT=$(ANALYSIS_OUT)/mclk_$$run.rpt PATH_NETS=$(ANALYSIS_OUT)/mclk_nets.txt \
	    $(PNR_RUN) scripts/mclk_paths.tcl > $(ANALYSIS_OUT)/mclk_$$run.log 2>&1 \
	    || { tail -n 20 $(ANALYSIS_OUT)/mclk_$$run.log; exit 1; }; \
	done
	python3 -B scripts/path_compare.py $(foreach run,$(MCLK_RUNS),$(run) $(ANALYSIS_OUT)/mclk_$(run).rpt) \
	  > $(ANALYSIS_OUT)/mclk_stages.txt
	python3 -B scripts/spef_compare.py --handoff $(RELEASE)/handoff/$(TOP).spef --signoff $(SIGNOFF_SPEF) \
	  --nets $(ANALYSIS_OUT)/mclk_nets.txt > $(ANALYSIS_OUT)/mclk_spef.txt
	cat $(ANALYSIS_OUT)/mclk_stages.txt $(ANALYSIS_OUT)/mclk_spef.txt
