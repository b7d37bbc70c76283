# traces on a built layout (RELEASE, the build folder by default): the hold cells charged to scan shift and
# where they came from, and a clock's setup paths on the hand-off SPEF against the sign-off's extraction
RELEASE ?= $(BUILD)
ANALYSIS_OUT ?= $(SCRIPTS_DIR)/trace
export RELEASE
# the release's hand-off constraints at the grade traced, the layout's grade by default
RELEASE_SDC_DIR ?= $(RELEASE)/handoff/mclk_$(MCLK_GRADE)
export RELEASE_SDC_DIR

.PHONY: trace-shift-hold trace-shift-hold-removed trace-shift-stage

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

# A clock's setup paths at SS on the hand-off netlist and constraints, with the hand-off SPEF and with the
# sign-off's extraction, each timed with joined inputs (the router's default) and apart. The two extractions
# can pick different worst paths, so the comparison times named paths on all four runs: the worst path on
# the sign-off's extraction timed apart, as sign-off times it, and the worst on the hand-off SPEF timed
# joined, as the hand-off check times it. TRACE_FROM and TRACE_TO (with TRACE_THROUGH, cell inputs in
# path order, each $ in a name written $$) name one path instead. Each run times its worst path between
# the named pins, and the comparison refuses runs that take different branches; TRACE_EXACT=1 holds every
# run to the named path's own cell inputs.
SIGNOFF_SPEF ?= $(RELEASE)/signoff/$(TOP)/parasitics/SS.spef
SETUP_RUNS := handoff_joint handoff_apart signoff_joint signoff_apart
TRACE_CLOCKS := mclk cclk fclk
TRACE_FROM ?=
TRACE_TO ?=
TRACE_THROUGH ?=
TRACE_EXACT ?= 0

setup_session = spef=$(RELEASE)/handoff/$(TOP).spef; joint=1; \
  case $$run in signoff_*) spef=$(SIGNOFF_SPEF);; esac; case $$run in *_apart) joint=0;; esac; \
  PATH_GROUP=$(1) PATH_RUN=$$run PATH_OUT=$(ANALYSIS_OUT) PATH_SPEF=$$spef PATH_JOINT_INPUTS=$$joint PATH_EXACT=$(TRACE_EXACT) $(2) \
    $(PNR_RUN) scripts/setup_paths.tcl > $(ANALYSIS_OUT)/$(1)_$${run}$(3).log 2>&1 \
    || { tail -n 20 $(ANALYSIS_OUT)/$(1)_$${run}$(3).log; exit 1; }

.PHONY: $(addprefix trace-setup-,$(TRACE_CLOCKS)) trace-mclk-setup trace-setup-fault

trace-mclk-setup: trace-setup-mclk

$(addprefix trace-setup-,$(TRACE_CLOCKS)): trace-setup-%:
	test -s $(SIGNOFF_SPEF) || { echo "trace-setup-$*: no sign-off extraction $(SIGNOFF_SPEF)"; exit 1; }
	mkdir -p $(ANALYSIS_OUT)
	rm -f $(ANALYSIS_OUT)/$*_*
	for run in $(SETUP_RUNS); do $(call setup_session,$*); done
	if [ -n "$(TRACE_FROM)$(TRACE_TO)" ]; then echo 'given $(TRACE_FROM) $(TRACE_TO) $(TRACE_THROUGH)'; \
	else echo "signoff $$(cat $(ANALYSIS_OUT)/$*_signoff_apart.worst)"; \
	  fields=1-2; [ "$(TRACE_EXACT)" = 1 ] && fields=1-; \
	  [ "$$(cut -d' ' -f$$fields $(ANALYSIS_OUT)/$*_signoff_apart.worst)" = "$$(cut -d' ' -f$$fields $(ANALYSIS_OUT)/$*_handoff_joint.worst)" ] \
	  || echo "handoff $$(cat $(ANALYSIS_OUT)/$*_handoff_joint.worst)"; \
	fi > $(ANALYSIS_OUT)/$*_paths.txt
	cut -d' ' -f1-3 $(ANALYSIS_OUT)/$*_paths.txt
	for run in $(SETUP_RUNS); do $(call setup_session,$*,PATH_NAMED=$(ANALYSIS_OUT)/$*_paths.txt,_named); done
	status=0; \
	while read -r label from to through; do \
	  echo "path $$label: $$from to $$to"; \
	  python3 -B scripts/path_compare.py --path "$$from" "$$to" \
	    $(foreach run,$(SETUP_RUNS),$(run) $(ANALYSIS_OUT)/$*_$${label}_$(run).rpt) \
	    > $(ANALYSIS_OUT)/$*_$${label}_stages.txt || { status=1; echo; continue; }; \
	  python3 -B scripts/spef_compare.py --handoff $(RELEASE)/handoff/$(TOP).spef --signoff $(SIGNOFF_SPEF) \
	    --nets $(ANALYSIS_OUT)/$*_$${label}_handoff_joint.nets > $(ANALYSIS_OUT)/$*_$${label}_spef.txt || status=1; \
	  cat $(ANALYSIS_OUT)/$*_$${label}_stages.txt $(ANALYSIS_OUT)/$*_$${label}_spef.txt; echo; \
	done < $(ANALYSIS_OUT)/$*_paths.txt; \
	exit $$status

# the comparison must refuse the four reports of a named path when one run's report times the trace's other path
SETUP_FAULT_DIR := $(ANALYSIS_OUT)/setup_fault

trace-setup-fault: trace-setup-mclk
	rm -rf $(SETUP_FAULT_DIR)
	mkdir -p $(SETUP_FAULT_DIR)
	read -r label from to through < <(sed -n 1p $(ANALYSIS_OUT)/mclk_paths.txt); \
	other=$$(sed -n 2p $(ANALYSIS_OUT)/mclk_paths.txt | cut -d' ' -f1); \
	if [ -z "$$other" ]; then echo "trace-setup-fault: the trace named one path only, so there is no other path to swap in"; exit 1; fi; \
	if python3 -B scripts/path_compare.py --path "$$from" "$$to" \
	  $(foreach run,handoff_joint signoff_joint signoff_apart,$(run) $(ANALYSIS_OUT)/mclk_$${label}_$(run).rpt) \
	  handoff_apart $(ANALYSIS_OUT)/mclk_$${other}_handoff_apart.rpt > $(SETUP_FAULT_DIR)/stages.txt 2> $(SETUP_FAULT_DIR)/refusal.txt; then \
	  echo "trace-setup-fault: the comparison passed a report of another path"; exit 1; fi
	cat $(SETUP_FAULT_DIR)/refusal.txt
	grep -q '^path_compare: the reports time different paths' $(SETUP_FAULT_DIR)/refusal.txt

# mclk's skew on two layouts, each a DEF or database, at every corner: both ends of the skew with their
# stages from the root, the tree by stage, its leaves, gate branches and macro clock pins, and then the
# second layout against the first. A layout is extracted as the layout measures extract it unless its
# SPEF is given. Each session reads the libraries of every corner, so it runs as the layout measures do.
SKEW_BASE_LAYOUT ?=
SKEW_NEW_LAYOUT ?= $(FINAL_DEF)
SKEW_BASE_SPEF ?= extract
SKEW_NEW_SPEF ?= extract
SKEW_BASE_LABEL ?= $(SKEW_BASE_LAYOUT)
SKEW_NEW_LABEL ?= $(SKEW_NEW_LAYOUT)
SKEW_OUT ?= $(SCRIPTS_DIR)/skew_trace

skew_session = SKEW_LAYOUT=$(SKEW_$(1)_LAYOUT) SKEW_SPEF=$(SKEW_$(1)_SPEF) SKEW_LABEL='$(SKEW_$(1)_LABEL)' \
  SKEW_SDC=$(SDC_FILE) SKEW_CLOCK=mclk SKEW_REPORT=$(SKEW_OUT)/$(2).txt SKEW_TABLE=$(SKEW_OUT)/$(2).tsv $(3) \
  $(PNR) -threads $(THREADS) -no_splash -exit scripts/trace_skew.tcl > $(SKEW_OUT)/$(2).log 2>&1 \
  || { tail -n 20 $(SKEW_OUT)/$(2).log; exit 1; }

.PHONY: trace-mclk-skew

trace-mclk-skew: $(SDC_FILE)
	test -s "$(SKEW_BASE_LAYOUT)" || { echo "trace-mclk-skew: no layout '$(SKEW_BASE_LAYOUT)' in SKEW_BASE_LAYOUT"; exit 1; }
	test -s "$(SKEW_NEW_LAYOUT)" || { echo "trace-mclk-skew: no layout '$(SKEW_NEW_LAYOUT)' in SKEW_NEW_LAYOUT"; exit 1; }
	rm -rf $(SKEW_OUT)
	mkdir -p $(SKEW_OUT)
	$(call skew_session,BASE,base,SKEW_BASE_TABLE=none)
	$(call skew_session,NEW,new,SKEW_BASE_TABLE=$(SKEW_OUT)/base.tsv SKEW_BASE_LABEL='$(SKEW_BASE_LABEL)')
	cat $(SKEW_OUT)/base.txt <(echo) $(SKEW_OUT)/new.txt > $(SKEW_OUT)/report.txt
	sed -n '/^against/,/^macro clock pins at/p' $(SKEW_OUT)/new.txt | sed '$$d'
