# release 2.3: freeze at wrap, wired from spare cells in metal and vias on release 2.2's layout
# Release 2.2's sources stay as they are, so the flow still builds release 2.2's layout, which is the
# change's start. The patch applies to a copy under the build folder, which is synthesized and
# simulated, and the change gets a sign-off configuration of its own at each grade.
METAL_DIR := $(BUILD)/metal
METAL_SOURCE := $(METAL_DIR)/src
METAL_PATCH := eco/freeze_at_wrap.patch
METAL_TREES := rtl tb model tests
METAL_TREE_FILES := $(shell find $(METAL_TREES) -type f -not -name '*.pyc' 2>/dev/null | sort) design.json design_1200.json
METAL_CONFIGS := $(foreach grade,$(MCLK_GRADES),$(if $(filter 1066,$(grade)),signoff/$(TOP)_metal.toml,signoff/$(TOP)_metal_$(grade).toml))

# release 2.2's final layout (run 16)
METAL_START_SHA256 := b35f40f394fe0796156a636f281f00a8d7ba233a9ddd7d64bca3387826655fc9

METAL_PNR_DIR := $(METAL_DIR)/pnr
METAL_SYNTH_NETLIST := $(METAL_DIR)/synth/$(TOP).v
METAL_LAYOUT := $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/final.v $(METAL_PNR_DIR)/final.odb $(METAL_PNR_DIR)/chains.txt
METAL_GDS := $(METAL_DIR)/gds/$(TOP).gds

# the project's targets on the patched copy; the changed layout is made here and never by the flow
METAL_MAKE = $(MAKE) BUILD=$(METAL_DIR) RTL_LIST=$(METAL_SOURCE)/rtl/files.f RTL_DIR=$(METAL_SOURCE)/rtl \
  BENCH=$(METAL_SOURCE)/tb/hawea_dbg_tb.sv DESIGN_DIR=$(METAL_SOURCE)/ CASES=$(METAL_SOURCE)/tests/cases \
  MUTANT_FAULT_DIR=$(METAL_SOURCE)/tests/faults/top MODEL_TEST=$(METAL_SOURCE)/tests/test_model.py \
  $(foreach file,$(METAL_LAYOUT),-o $(file))

.PHONY: metal-source metal-synth metal-sim metal-start metal-layout metal-ci metal-floorplan-check \
  metal-floorplan-check-fault metal-masks metal-masks-fault metal-drc-draws metal-paths metal-net-lengths metal-signoff metal-handoff release-2.3

metal-source: $(METAL_SOURCE)/design.json

$(METAL_SOURCE)/inputs.sha256: $(METAL_PATCH) $(METAL_TREE_FILES) eco/relocate.py FORCE
	@$(call stamp,$(METAL_TREES))

$(METAL_SOURCE)/design.json: $(METAL_SOURCE)/inputs.sha256
	rm -rf $(METAL_SOURCE)/tree
	mkdir -p $(METAL_SOURCE)/tree
	cp -r $(METAL_TREES) design.json design_1200.json $(METAL_SOURCE)/tree/
	patch -s -p1 -d $(METAL_SOURCE)/tree < $(METAL_PATCH)
	find $(METAL_SOURCE)/tree -name '*.orig' -delete
	cd $(METAL_SOURCE) && rm -rf $(METAL_TREES) design_1200.json && mv tree/* . && rmdir tree
	python3 -B eco/relocate.py --root $(METAL_SOURCE) --trees $(METAL_TREES)

# synthesis of the patched copy with release 2.2's settings, and its equivalence with the patched RTL
metal-synth: $(METAL_SOURCE)/design.json
	$(METAL_MAKE) synth equivalence

$(METAL_SYNTH_NETLIST): $(METAL_SOURCE)/design.json
	$(METAL_MAKE) synth

# the patched bench at both grades, the mutants that top-level runs must catch, and the model's self-test
metal-sim: $(METAL_SOURCE)/design.json
	$(METAL_MAKE) -k sim-grades sim-mutants model-test

# the change starts from release 2.2's final layout, byte for byte
metal-start: $(FINAL_DEF)
	@hash=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$hash" != "$(METAL_START_SHA256)" ]; then \
	  echo "metal-start: $(FINAL_DEF) has sha256 $$hash, not release 2.2's $(METAL_START_SHA256)"; exit 1; fi; \
	echo "metal-start: $(FINAL_DEF) is release 2.2's final layout"

# The router's Tcl has no query of a wire's shapes, so the open OpenROAD reads the held wiring.
SHAPE_RUN := openroad -no_splash -python -exit

# the change on a copy of release 2.2's routed database: connect the spares, route the changed nets
# apart with the held wiring as obstructions, splice their wires in and read the layout back
METAL_SCRIPTS := flow/settings.tcl flow/metal_change.tcl flow/held_shapes.py flow/metal_route.tcl \
  flow/splice_routes.py flow/metal_final.tcl $(call stage_hook,metal_change) $(call stage_hook,metal_route) \
  $(call stage_hook,metal_final)

metal-layout: $(METAL_LAYOUT) $(METAL_GDS)

$(METAL_PNR_DIR)/inputs.sha256: $(PNR_DIR)/final.odb $(FINAL_DEF) $(SCAN_CHAIN_LIST) $(PNR_DIR)/spares.txt $(SDC_FILE) \
    $(METAL_SCRIPTS) FORCE | metal-start
	@$(call stamp,$(TOOL_VERSIONS))

$(METAL_LAYOUT) &: $(METAL_PNR_DIR)/inputs.sha256
	export CHANGE_START=$(PNR_DIR)/final.odb CHANGE_START_CHAINS=$(SCAN_CHAIN_LIST) \
	  CHANGE_START_SPARES=$(PNR_DIR)/spares.txt CHANGE_DIR=$(METAL_PNR_DIR); \
	$(PNR_RUN) -log $(METAL_PNR_DIR)/change.log flow/metal_change.tcl && \
	$(SHAPE_RUN) flow/held_shapes.py > $(METAL_PNR_DIR)/held_shapes.log 2>&1 && \
	$(PNR_RUN) -log $(METAL_PNR_DIR)/route.log flow/metal_route.tcl && \
	python3 -B flow/splice_routes.py $(METAL_PNR_DIR)/connected.def $(METAL_PNR_DIR)/routed.def \
	  $(METAL_PNR_DIR)/reroute.txt $(METAL_PNR_DIR)/branches_joined.txt $(METAL_PNR_DIR)/spliced.def && \
	$(PNR_RUN) -log $(METAL_PNR_DIR)/final.log flow/metal_final.tcl

$(METAL_GDS): $(METAL_PNR_DIR)/final.def flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(METAL_PNR_DIR)/final.def $@

# checks of the patched sources that need no layout
metal-ci: $(METAL_SOURCE)/design.json
	for config in $(METAL_CONFIGS); do signoff run $$config --only lock,design,bench || exit 1; done

# the whole sign-off of both configurations and the own checks on the changed netlist and layout
METAL_FAILURES := $(METAL_DIR)/signoff_failures.txt

metal-signoff: metal-synth metal-sim $(METAL_LAYOUT) $(METAL_GDS)
	rm -f $(METAL_FAILURES)
	for config in $(METAL_CONFIGS); do \
	  signoff run $$config $(SIGNOFF_FLAGS) || echo "the sign-off of $$config failed" >> $(METAL_FAILURES); \
	done
	$(MAKE) metal-floorplan-check metal-floorplan-check-fault || echo "the floorplan check of the changed layout failed" >> $(METAL_FAILURES)
	$(MAKE) metal-masks metal-masks-fault || echo "the mask comparison failed" >> $(METAL_FAILURES)
	$(METAL_MAKE) -k own-checks SCAN_NETLIST=$(METAL_PNR_DIR)/final.v \
	  RESET_NETLIST=$(METAL_PNR_DIR)/final.v MEASURED_LAYOUT=$(METAL_PNR_DIR)/final.def \
	  SCAN_CHAIN_LIST=$(METAL_PNR_DIR)/chains.txt || echo "an own check failed" >> $(METAL_FAILURES)
	@if [ -s $(METAL_FAILURES) ]; then cat $(METAL_FAILURES); exit 1; fi

# the floorplan, scan and spare check on the changed layout, with the spares that the change took
metal-floorplan-check: $(METAL_LAYOUT)
	python3 scripts/check_floorplan.py $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/chains.txt \
	  --taken $(METAL_PNR_DIR)/used_spares.txt

# the same check with one taken cell left off the list must fail on the spare ties
metal-floorplan-check-fault: $(METAL_LAYOUT)
	mkdir -p $(METAL_DIR)/check_fault
	sed '$$d' $(METAL_PNR_DIR)/used_spares.txt > $(METAL_DIR)/check_fault/used_spares.txt
	if python3 scripts/check_floorplan.py $(METAL_PNR_DIR)/final.def $(METAL_PNR_DIR)/chains.txt \
	    --taken $(METAL_DIR)/check_fault/used_spares.txt > $(METAL_DIR)/check_fault/floorplan.txt; then \
	  echo "metal-floorplan-check-fault: the check passed a taken spare that the list leaves out"; exit 1; fi
	grep '^FAIL spare ties' $(METAL_DIR)/check_fault/floorplan.txt

# the masks that the change alters, net by net against release 2.2, with the held layers unchanged; on a
# copy with one M5 segment of the changed layout moved it must fail
METAL_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

metal-masks: $(METAL_LAYOUT)
	HELD_LAYERS="$(METAL_HELD_LAYERS)" python3 -B scripts/changed_masks.py $(FINAL_DEF) $(METAL_PNR_DIR)/final.def \
	  | tee $(METAL_DIR)/masks.txt

metal-masks-fault: $(METAL_LAYOUT)
	mkdir -p $(METAL_DIR)/check_fault
	awk '/^NETS /{nets=1} nets && /NEW M5 \(/ && !done {sub(/NEW M5 \( /, "NEW M5 ( 1"); done=1} {print}' \
	  $(METAL_PNR_DIR)/final.def > $(METAL_DIR)/check_fault/m5_moved.def
	if HELD_LAYERS="$(METAL_HELD_LAYERS)" python3 -B scripts/changed_masks.py $(FINAL_DEF) \
	    $(METAL_DIR)/check_fault/m5_moved.def > $(METAL_DIR)/check_fault/masks.txt 2>&1; then \
	  echo "metal-masks-fault: the comparison passed a moved M5 segment"; exit 1; fi
	grep 'held layers changed: M5' $(METAL_DIR)/check_fault/masks.txt

# hand-off views of the changed layout, made by the flow's own rules in the change's build folder
metal-handoff: $(METAL_LAYOUT) $(METAL_GDS)
	$(METAL_MAKE) handoff -o $(METAL_GDS)

release-2.3:
	$(MAKE) metal-signoff SIGNOFF_FLAGS=--record
	for config in $(METAL_CONFIGS); do \
	  signoff run $$config --release -j 8 --out $(BUILD)/signoff/release_$$(basename $$config .toml) || exit 1; done
	$(MAKE) metal-handoff

# DRC draws of the sign-off on the changed layout's GDS, each with a seed and a folder of its own
metal-drc-draws: $(METAL_LAYOUT) $(METAL_GDS)
	$(METAL_MAKE) drc-draws DRC_CONFIG=$(firstword $(METAL_CONFIGS)) -o $(METAL_GDS)

# setup at SS of each grade and hold at FF in both modes through the pins that the change touched, on
# release 2.2's layout and on the changed one, each with the sign-off's parasitics of its own layout
METAL_PATHS_DIR := $(METAL_DIR)/paths
METAL_BEFORE_SPEF ?= $(BUILD)/signoff/$(TOP)_1200/parasitics/SS.spef
METAL_AFTER_SPEF ?= $(BUILD)/signoff/$(TOP)_metal_1200/parasitics/SS.spef
METAL_PATH_REGISTERS := u_trace_merge.frozen\$$_SDFF_PP0_/D u_trace_merge.reg_rdata[2]\$$_DFFE_PP_/D \
  spare_5_flop0/D spare_5_flop0/SI u_trace_merge.enable\$$_SDFFE_PP0P_/D

metal-paths: $(METAL_LAYOUT) $(foreach grade,$(MCLK_GRADES),$(call grade_sdc,$(grade)))
	mkdir -p $(METAL_PATHS_DIR)
	pins="$(METAL_PATH_REGISTERS) $$(awk '$$1 == "connect" && $$2 !~ /^spare_/ {gsub(/\\\\/, "", $$2); print $$2 "/" $$3}' \
	  $(METAL_PNR_DIR)/changes.txt)"; \
	for side in before after; do \
	  if [ $$side = before ]; then layout=$(PNR_DIR)/final.odb; spef=$(METAL_BEFORE_SPEF); \
	  else layout=$(METAL_PNR_DIR)/final.odb; spef=$(METAL_AFTER_SPEF); fi; \
	  for run in SS:func_1200 SS:func_1066 FF:func_1200 FF:shift; do \
	    corner=$${run%%:*}; mode=$${run#*:}; \
	    sdc=$(BUILD)/constraints/$$mode.sdc; [ $$mode = shift ] && sdc=$(SHIFT_SDC_FILE); \
	    PATHS_LAYOUT=$$layout PATHS_SPEF=$$spef PATHS_SDC=$$sdc PATHS_CORNER=$$corner PATHS_PINS="$$pins" \
	      PATHS_LABEL=$$side PATHS_OUT=$(METAL_PATHS_DIR)/$${side}_$${corner}_$$mode.txt \
	      $(PNR) -threads $(THREADS) -no_splash -exit scripts/change_paths.tcl \
	      > $(METAL_PATHS_DIR)/$${side}_$${corner}_$$mode.log 2>&1 || { tail -n 5 $(METAL_PATHS_DIR)/$${side}_$${corner}_$$mode.log; exit 1; }; \
	  done; \
	done
	cd $(METAL_PATHS_DIR) && for run in SS_func_1200 SS_func_1066 FF_func_1200 FF_shift; do \
	  echo "== $$run: before, after"; paste -d'|' <(cut -c1-72 before_$$run.txt) <(cut -c61-72 after_$$run.txt); done \
	  | tee table.txt

# pictures of the change: its new wiring against release 2.2, and the floorplan with the cells it took
METAL_PICTURE := doc/layout-2.3.png
METAL_FLOORPLAN_PICTURE := doc/floorplan-2.3.png
METAL_PICTURE_TITLE := $(TOP) release 2.3, a change in metal on release 2.2's layout
# the used spares and the cells of revision bit 16
METAL_FLOORPLAN_HIGHLIGHT := ^spare_5_(flop0|ao0|nor0|nor1|nand0|oai0|aoi0|inv0|inv1)$$|g_release\\?\[0\\?\]

.PHONY: metal-picture metal-floorplan-picture

metal-picture: $(METAL_PICTURE)

$(METAL_PICTURE): $(METAL_PNR_DIR)/final.def $(FINAL_DEF) $(METAL_PNR_DIR)/reroute.txt \
    $(METAL_PNR_DIR)/branches_joined.txt $(METAL_PNR_DIR)/used_spares.txt scripts/change_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/change_picture.py $(METAL_PNR_DIR)/final.def $(FINAL_DEF) \
	  $(METAL_PNR_DIR)/reroute.txt $(METAL_PNR_DIR)/branches_joined.txt $(METAL_PNR_DIR)/used_spares.txt $@ \
	  --title "$(METAL_PICTURE_TITLE)"

metal-floorplan-picture: $(METAL_FLOORPLAN_PICTURE)

$(METAL_FLOORPLAN_PICTURE): $(METAL_PNR_DIR)/final.def scripts/floorplan_picture.py scripts/netlist.py
	QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 FLOORPLAN_TARGET=metal-floorplan-picture \
	  FLOORPLAN_RED_LABEL="the change's cells" python3 scripts/floorplan_picture.py \
	  $(METAL_PNR_DIR)/final.def $@ '$(METAL_FLOORPLAN_HIGHLIGHT)'

# routed wire length of release 2.2 and the changed layout, net by net, and of each net that the change routed
metal-net-lengths: $(METAL_LAYOUT)
	mkdir -p $(METAL_DIR)/net_lengths
	NET_LENGTHS_DB=$(PNR_DIR)/final.odb NET_LENGTHS_REPORT=$(METAL_DIR)/net_lengths/before.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(METAL_DIR)/net_lengths/before.log 2>&1
	NET_LENGTHS_DB=$(METAL_PNR_DIR)/final.odb NET_LENGTHS_REPORT=$(METAL_DIR)/net_lengths/after.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(METAL_DIR)/net_lengths/after.log 2>&1
	python3 -B scripts/compare_net_lengths.py $(METAL_DIR)/net_lengths/before.txt $(METAL_DIR)/net_lengths/after.txt
	@echo "net, length before and after (um), pins before and after"
	@awk 'FNR == 1 {file++} file == 1 {changed[$$1] = 1} file == 2 {length_before[$$1] = $$2; pins_before[$$1] = $$3} \
	  file == 3 && ($$1 in changed) {printf "%-44s %8.1f %8.1f %4d %4d\n", $$1, length_before[$$1] / 1000, $$2 / 1000, \
	  pins_before[$$1], $$3}' <(cat $(METAL_PNR_DIR)/reroute.txt; cut -d' ' -f1 $(METAL_PNR_DIR)/branches_joined.txt) \
	  $(METAL_DIR)/net_lengths/before.txt $(METAL_DIR)/net_lengths/after.txt | tee $(METAL_DIR)/net_lengths/changed.txt
