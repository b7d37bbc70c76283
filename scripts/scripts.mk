SCRIPTS_DIR := $(BUILD)/scripts
NETLIST_SIMULATOR := tools/sim_netlist.sh
NETLIST_MODELS := $(wildcard rtl/macros/*.v tests/models/*.v)

# the placed views, until sign-off points these at $(FINAL_NETLIST) and $(FINAL_DEF)
SCAN_NETLIST ?= $(PLACED_NETLIST)
RESET_NETLIST ?= $(SYNTH_NETLIST)
MEASURED_LAYOUT ?= $(PLACED_DEF)
MEASURED_SPEF ?= none

.PHONY: scan-shift x-after-reset layout-measures own-checks

own-checks: scan-shift x-after-reset layout-measures

# scan shift through every chain, then stop, unload, reload and trace read-back
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	python3 -B scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	  --liberty $(SLOW_LIB_FILES) --models $(NETLIST_MODELS) \
	  --out $(SCRIPTS_DIR)/scan_shift --simulate $(NETLIST_SIMULATOR)

# no control output unknown after the shortest reset
x-after-reset: $(RESET_NETLIST)
	python3 -B scripts/x_after_reset.py --netlist $(RESET_NETLIST) \
	  --liberty $(SLOW_LIB_FILES) --models $(NETLIST_MODELS) \
	  --out $(SCRIPTS_DIR)/x_after_reset --simulate $(NETLIST_SIMULATOR)

# utilization, aspect, SLVT share and hold cells, then at each corner hold by path class, clock skew
# and insertion, and the SRAM clock lead, with the func constraints of each mclk grade
LAYOUT_SESSIONS := area ss tt ff

layout-measures: $(MEASURED_LAYOUT) $(foreach grade,$(MCLK_GRADES),$(call grade_sdc,$(grade)))
	mkdir -p $(SCRIPTS_DIR)
	status=0; \
	for grade in $(MCLK_GRADES); do \
	  for part in $(LAYOUT_SESSIONS); do \
	    if [ $$part = area ] && [ $$grade != $(MCLK_GRADE) ]; then continue; fi; \
	    report=$(SCRIPTS_DIR)/layout_measures_$${grade}_$$part.txt; \
	    rm -f $$report; \
	    echo "layout measures at mclk grade $$grade, session $$part"; \
	    LAYOUT=$(MEASURED_LAYOUT) LAYOUT_PART=$$part LAYOUT_SDC=$(BUILD)/constraints/func_$$grade.sdc \
	      LAYOUT_SHIFT_SDC=$(SHIFT_SDC_FILE) LAYOUT_SPEF=$(MEASURED_SPEF) LAYOUT_REPORT=$$report \
	      $(PNR) -threads $(THREADS) -no_splash -exit scripts/measure_layout.tcl > $${report%.txt}.log 2>&1 || status=1; \
	    cat $$report || tail -n 20 $${report%.txt}.log; \
	  done; \
	done; \
	exit $$status

# SLVT cells at each stage of a build folder (SLVT_BUILD), counted as the layout measures count cells,
# and what each stage added, removed or changed in flavour. SLVT_STAGES lists the stage files in order.
SLVT_BUILD ?= $(BUILD)
SLVT_STAGES ?= synth/$(TOP).v $(foreach stage,1_floorplan 2_place 3_detail_place 4_cts 4_shift 5_route 6_eco final,pnr/$(stage).odb)
SLVT_OUT ?= $(SCRIPTS_DIR)/slvt_stages

.PHONY: slvt-stages

slvt-stages:
	rm -rf $(SLVT_OUT)
	mkdir -p $(SLVT_OUT)
	for stage in $(SLVT_STAGES); do \
	  test -s $(SLVT_BUILD)/$$stage || { echo "slvt-stages: no stage file $(SLVT_BUILD)/$$stage"; exit 1; }; \
	done
	stages=; \
	for stage in $(SLVT_STAGES); do \
	  label=$$(echo $$stage | sed -e 's:pnr/::' -e 's:/$(TOP)\.v$$::' -e 's:\.[a-z]*$$::'); \
	  list=$(SLVT_OUT)/$$(echo $$label | tr / _).cells; \
	  CELL_LIST_INPUT=$(SLVT_BUILD)/$$stage CELL_LIST_OUTPUT=$$list \
	    $(PNR_RUN) scripts/cell_list.tcl > $${list%.cells}.log 2>&1 || { tail -n 20 $${list%.cells}.log; exit 1; }; \
	  stages="$$stages --stage $$label $$list"; \
	done; \
	python3 -B scripts/slvt_stages.py --title "SLVT cells by stage, $(SLVT_BUILD)" $$stages | tee $(SLVT_OUT)/report.txt

# floorplan picture, standard cells by clock domain
FLOORPLAN_PICTURE := doc/floorplan.png

.PHONY: floorplan-picture

floorplan-picture: $(FLOORPLAN_PICTURE)

# the spare groups and the revision cells in red
FLOORPLAN_HIGHLIGHT ?= ^spare_|u_bit\.tie_

$(FLOORPLAN_PICTURE): $(FINAL_DEF) scripts/floorplan_picture.py scripts/netlist.py
	QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 python3 scripts/floorplan_picture.py $(FINAL_DEF) $@ '$(FLOORPLAN_HIGHLIGHT)'

# the hand-off constraints of each grade time the hand-off netlist and parasitics as the flow's own
# constraints of that grade do, each mode and corner in a session of its own, and each func clock has
# the period that the grade's design file gives
HANDOFF_CHECK_DIR := $(SCRIPTS_DIR)/handoff_check
HANDOFF_CHECK_SDC ?= $(HANDOFF_DIR)/mclk_@GRADE@/@MODE@_@CORNER@.sdc
HANDOFF_CHECKS := $(addprefix handoff-check-,$(MCLK_GRADES))

.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check: $(HANDOFF_CHECKS)

$(HANDOFF_CHECKS): handoff-check-%: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(call grade_sdc,%) \
    $(call grade_handoff_sdc,%)
	rm -rf $(HANDOFF_CHECK_DIR)/mclk_$*
	mkdir -p $(HANDOFF_CHECK_DIR)/mclk_$*
	status=0; views=; out=$(HANDOFF_CHECK_DIR)/mclk_$*; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(MODEL_CORNERS); do \
	    view_sdc=$$(echo '$(HANDOFF_CHECK_SDC)' | sed -e "s/@GRADE@/$*/" -e "s/@MODE@/$$mode/" -e "s/@CORNER@/$$corner/"); \
	    views="$$views $$view_sdc"; \
	    for side in flow view; do \
	      if [ $$side = view ]; then sdc=$$view_sdc; \
	      elif [ $$mode = func ]; then sdc=$(call grade_sdc,$*); \
	      else sdc=constraints/$$mode.sdc; fi; \
	      CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_SDC=$$sdc CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	        CHECK_SPEF=$(HANDOFF_DIR)/$(TOP).spef CHECK_OUTPUT=$$out/$${side}_$${mode}_$$corner.txt \
	        $(PNR_RUN) scripts/handoff_timing.tcl > $$out/$${side}_$${mode}_$$corner.log 2>&1 \
	        || { echo "$$side $$mode $$corner: the session failed ($$out/$${side}_$${mode}_$$corner.log)"; status=1; }; \
	    done; \
	  done; \
	done; \
	python3 -B scripts/handoff_check.py --grade $* --design $(call grade_design,$*) --dir $$out \
	  --modes $(HANDOFF_MODES) --corners $(MODEL_CORNERS) --sdc $$views \
	  | tee $$out/summary.txt || status=1; \
	exit $$status

# abstract pins and obstructions against the layout, and each timing model at its own corner
.PHONY: views-check

views-check: $(HANDOFF_VIEWS) $(MODEL_SDC) $(FINAL_DEF)
	python3 -B scripts/check_views.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF) \
	  $(foreach grade,$(MCLK_GRADES),$(foreach corner,$(MODEL_CORNERS),--model $(grade) $(corner) \
	    $(call grade_handoff,$(grade))/$(TOP)_$(corner).lib $(call grade_handoff,$(grade))/model_$(corner).sdc))

# the same check must fail on the library names when the 1066 MHz models carry the 1200 MHz names
VIEWS_FAULT_DIR := $(BUILD)/views_fault

.PHONY: views-check-fault

views-check-fault: $(HANDOFF_VIEWS) $(MODEL_SDC) $(FINAL_DEF)
	rm -rf $(VIEWS_FAULT_DIR)
	mkdir -p $(VIEWS_FAULT_DIR)
	for corner in $(MODEL_CORNERS); do \
	  sed -e 's/^library *( *$(TOP)_mclk1066_/library ($(TOP)_mclk1200_/' $(call grade_handoff,1066)/$(TOP)_$$corner.lib \
	    > $(VIEWS_FAULT_DIR)/$(TOP)_$$corner.lib; \
	  grep -q '^library ($(TOP)_mclk1200_'$$corner')' $(VIEWS_FAULT_DIR)/$(TOP)_$$corner.lib || exit 1; \
	done
	if python3 -B scripts/check_views.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF) \
	  $(foreach corner,$(MODEL_CORNERS),--model 1200 $(corner) \
	    $(call grade_handoff,1200)/$(TOP)_$(corner).lib $(call grade_handoff,1200)/model_$(corner).sdc) \
	  $(foreach corner,$(MODEL_CORNERS),--model 1066 $(corner) \
	    $(VIEWS_FAULT_DIR)/$(TOP)_$(corner).lib $(call grade_handoff,1066)/model_$(corner).sdc) \
	  > $(VIEWS_FAULT_DIR)/report.txt; then \
	  echo "views-check-fault: the check passed two grades with one set of library names"; exit 1; fi
	grep '^FAIL library names' $(VIEWS_FAULT_DIR)/report.txt

# every signal pin of the abstract routed from a level around the block, with no marker left
PIN_ACCESS_DIR := $(SCRIPTS_DIR)/pin_access
PIN_ACCESS_LEF ?= $(HANDOFF_DIR)/$(TOP).lef

.PHONY: pin-access-check

pin-access-check: $(PIN_ACCESS_LEF) scripts/pin_access.tcl
	rm -rf $(PIN_ACCESS_DIR)
	mkdir -p $(PIN_ACCESS_DIR)
	PIN_ACCESS_LEF=$(PIN_ACCESS_LEF) PIN_ACCESS_REPORT=$(PIN_ACCESS_DIR)/report.txt \
	  $(PNR_RUN) -log $(PIN_ACCESS_DIR)/route.log scripts/pin_access.tcl > /dev/null
	cat $(PIN_ACCESS_DIR)/report.txt
	grep -q ' 0 without wires, 0 routing markers$$' $(PIN_ACCESS_DIR)/report.txt

# hold by path class at each corner, on the final layout with the hand-off constraints of each grade
export HOLD_CELL_NAMES := hold[0-9]*
HOLD_SUMMARY := $(foreach grade,$(MCLK_GRADES),$(call grade_handoff,$(grade))/hold_summary.txt)

.PHONY: hold-summary

hold-summary: $(HOLD_SUMMARY)

$(call grade_handoff,%)/hold_summary.txt: $(FINAL_DEF) $(HANDOFF_DIR)/$(TOP).spef $(call grade_handoff_sdc,%) \
    scripts/hold_summary.tcl scripts/hold_paths.tcl scripts/hold_summary.py
	mkdir -p $(SCRIPTS_DIR)/mclk_$*
	for corner in $(MODEL_CORNERS); do \
	  HOLD_CORNER=$$corner HOLD_LAYOUT=$(FINAL_DEF) HOLD_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	    HOLD_FUNC_SDC=$(@D)/func_$$corner.sdc HOLD_SHIFT_SDC=$(@D)/shift_$$corner.sdc \
	    HOLD_REPORT=$(SCRIPTS_DIR)/mclk_$*/hold_$$corner.tsv \
	    $(PNR) -threads $(THREADS) -no_splash -exit scripts/hold_summary.tcl > $(SCRIPTS_DIR)/mclk_$*/hold_$$corner.log 2>&1 \
	    || { tail -n 20 $(SCRIPTS_DIR)/mclk_$*/hold_$$corner.log; exit 1; }; \
	done
	python3 -B scripts/hold_summary.py --grade $* \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(SCRIPTS_DIR)/mclk_$*/hold_$(corner).tsv) \
	  --layout $(FINAL_DEF) --text $@ --csv $(@:.txt=.csv)

# the five worst setup and hold paths of each mode at its worst corner, from the last whole sign-off
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

.PHONY: worst-paths

worst-paths:
	python3 -B scripts/worst_paths.py $(SIGNOFF_OUT)
include scripts/trace.mk

# further draws of the DRC deck's sampled windows on the final GDS, each with its own seed and output
# folder, two at a time, and the distinct windows that all the draws checked; seed 0 is the whole
# sign-off's own draw
DRC_SEEDS ?= 0 1 2 3 4 5 6 7 8 9 10 11
DRC_DRAW_JOBS ?= 2
DRC_DRAWS_DIR := $(BUILD)/drc_draws
DRC_CONFIG ?= $(call grade_config,$(MCLK_GRADE))

.PHONY: drc-draws

drc-draws: $(FINAL_GDS)
	mkdir -p $(DRC_DRAWS_DIR)
	printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_DRAW_JOBS) -I{} sh -c \
	  'signoff run $(DRC_CONFIG) --only drc --seed {} -j $(THREADS) --out $(DRC_DRAWS_DIR)/seed{} \
	     > $(DRC_DRAWS_DIR)/seed{}.log 2>&1; echo "seed {} exit $$?"'
	$(PYTHON_EXE) -B scripts/drc_windows.py --jobs $(THREADS) $(addprefix $(DRC_DRAWS_DIR)/seed,$(DRC_SEEDS)) \
	  | tee $(DRC_DRAWS_DIR)/windows.txt

# outline, rows, macros and pins of release 1.1's final DEF, which the frozen check of the sign-off
# holds every later layout to; RELEASE_DEF is that DEF, rebuilt at release 1.1's commit
PINS_EXTRACT := signoff/$(TOP).pins-1.1.def

.PHONY: pins-extract

pins-extract:
	@test -s "$(RELEASE_DEF)" || { echo "give RELEASE_DEF, release 1.1's final DEF"; exit 1; }
	python3 -B scripts/pin_extract.py $(RELEASE_DEF) --macros fakeram_256x64,fakeregfile_64x64 \
	  --source "release 1.1's final DEF (commit 1c760d5, run 12)" > $(PINS_EXTRACT)

# the worst setup path of each class that mclk bounds, on a netlist with parasitics and constraints
# (default: the hand-off views of this build at SS and the layout's grade)
CLASS_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
CLASS_SPEF ?= $(HANDOFF_DIR)/$(TOP).spef
CLASS_SDC ?= $(call grade_handoff,$(MCLK_GRADE))/func_SS.sdc
CLASS_REPORT ?= $(SCRIPTS_DIR)/mclk_classes.txt

.PHONY: mclk-classes

mclk-classes:
	mkdir -p $(dir $(CLASS_REPORT))
	CLASS_NETLIST=$(CLASS_NETLIST) CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC="$(CLASS_SDC)" CLASS_REPORT=$(CLASS_REPORT) \
	  $(PNR_RUN) -log $(CLASS_REPORT:.txt=.log) scripts/mclk_classes.tcl
	cat $(CLASS_REPORT)

# power of a sign-off run by clock domain, unit and register group, written into the run's folder
# (default: the runs of both mclk grades)
RUN ?= $(foreach config,$(SIGNOFF_CONFIGS),$(BUILD)/signoff/$(basename $(notdir $(config))))

.PHONY: power-breakdown

power-breakdown:
	for run in $(RUN); do \
	  python3 -B scripts/power_breakdown.py $$run --liberty $(SLOW_LIB_FILES) --macros $(MACRO_LIB_FILES) \
	    --out $$run/power_breakdown.txt || exit 1; \
	done

# worst setup path into the clock gates' enables of each clock, at SS on the hand-off views of each grade
GATE_PATHS_DIR := $(SCRIPTS_DIR)/gate_enable_paths

.PHONY: gate-enable-paths

gate-enable-paths: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef
	mkdir -p $(GATE_PATHS_DIR)
	for grade in $(MCLK_GRADES); do \
	  CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	    CHECK_SDC=$(call grade_handoff,$$grade)/func_SS.sdc CHECK_OUTPUT=$(GATE_PATHS_DIR)/mclk_$$grade.txt \
	    $(PNR_RUN) scripts/gate_enable_paths.tcl > $(GATE_PATHS_DIR)/mclk_$$grade.log 2>&1 \
	    || { tail -n 20 $(GATE_PATHS_DIR)/mclk_$$grade.log; exit 1; }; \
	  echo "mclk grade $$grade"; cat $(GATE_PATHS_DIR)/mclk_$$grade.txt; \
	done
