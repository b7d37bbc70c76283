export PNR_DIR := $(BUILD)/pnr
export SYNTH_NETLIST

FLOORPLAN_DEF := $(PNR_DIR)/1_floorplan.def
PLACED_DEF := $(PNR_DIR)/3_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/3_detail_place.v
SCAN_CHAIN_LIST := $(PNR_DIR)/chains.txt
SPARE_LIST := $(PNR_DIR)/spares.txt
SIGNOFF_INPUTS += $(PLACED_DEF)

stage_hook = $(if $(PNR_HOOK_DIR),$(wildcard $(PNR_HOOK_DIR)/$(1).tcl))

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/short_row_taps.tcl flow/pdn.tcl flow/scan_swap.tcl $(call stage_hook,floorplan)
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.py $(call stage_hook,place)
SPARES_SCRIPTS := flow/settings.tcl flow/spares.tcl flow/spare_sites.py $(call stage_hook,spares)
DETAIL_PLACE_SCRIPTS := flow/settings.tcl flow/detail_place.tcl $(call stage_hook,detail_place)

# floorplan, pins, taps, power grid and scan flops
$(PNR_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS) flow/config.mk FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(FLOORPLAN_DEF): $(PNR_DIR)/floorplan.sha256
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

# global placement, scan stitching and design repair
$(PNR_DIR)/place.sha256: $(FLOORPLAN_DEF) $(SDC_FILE) $(PLACE_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/2_place.odb $(SCAN_CHAIN_LIST) &: $(PNR_DIR)/place.sha256
	$(PNR_RUN) -log $(PNR_DIR)/2_place.log flow/place.tcl

# spare groups and the revision cells, off the chains since they come after the stitching
$(PNR_DIR)/spares.sha256: $(PNR_DIR)/2_place.odb $(SPARES_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/2_spares.odb $(SPARE_LIST) &: $(PNR_DIR)/spares.sha256
	$(PNR_RUN) -log $(PNR_DIR)/2_spares.log flow/spares.tcl

# detailed placement, timing report and the flow's own gates
$(PNR_DIR)/detail_place.sha256: $(PNR_DIR)/2_spares.odb $(SDC_FILE) $(DETAIL_PLACE_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PNR_DIR)/detail_place.sha256
	$(PNR_RUN) -log $(PNR_DIR)/3_detail_place.log flow/detail_place.tcl

# stages after placement, timed at both corners
PYTHON_EXE ?= python3
export FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
export SHIFT_SDC_FILE := constraints/shift.sdc
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_NETLIST := $(PNR_DIR)/final.v
GDS_DIR := $(BUILD)/gds
FINAL_GDS := $(GDS_DIR)/$(TOP).gds
LAYOUT_PICTURE := doc/layout.png
SIGNOFF_INPUTS += $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)

CTS_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/clock_report.tcl flow/cts.tcl $(call stage_hook,cts)
SHIFT_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/shift.tcl $(call stage_hook,shift)
ROUTE_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/route.tcl $(call stage_hook,route)
ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/clock_report.tcl flow/eco.tcl $(call stage_hook,eco)
FINISH_SCRIPTS := flow/settings.tcl flow/finish.tcl $(call stage_hook,finish)

.PHONY: cts route final gds picture

cts: $(PNR_DIR)/4_shift.odb

route: $(PNR_DIR)/6_eco.odb

final: $(FINAL_DEF) $(FINAL_GDS)

gds: $(FINAL_GDS)

picture: $(LAYOUT_PICTURE)

# clock trees, sram clock branches and repair in func
$(PNR_DIR)/cts.sha256: $(PLACED_DEF) $(SCAN_CHAIN_LIST) $(SDC_FILE) $(CTS_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(FAST_LIB_FILES))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.sha256
	$(PNR_RUN) -log $(PNR_DIR)/4_cts.log flow/cts.tcl

# scan shift hold, chain by chain
$(PNR_DIR)/shift.sha256: $(PNR_DIR)/4_cts.odb $(SHIFT_SDC_FILE) $(SHIFT_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/4_shift.odb: $(PNR_DIR)/shift.sha256
	$(PNR_RUN) -log $(PNR_DIR)/4_shift.log flow/shift.tcl

# global and detailed routing
$(PNR_DIR)/route.sha256: $(PNR_DIR)/4_shift.odb $(SDC_FILE) $(ROUTE_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.sha256
	$(PNR_RUN) -log $(PNR_DIR)/5_route.log flow/route.tcl

# last repairs on extracted wires, routed again in place
$(PNR_DIR)/eco.sha256: $(PNR_DIR)/5_route.odb $(SDC_FILE) $(ECO_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/eco.sha256
	$(PNR_RUN) -log $(PNR_DIR)/6_eco.log flow/eco.tcl

# fill, supplies and the hand-off views of the layout
$(PNR_DIR)/finish.sha256: $(PNR_DIR)/6_eco.odb $(FINISH_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/final.odb $(FINAL_DEF) $(FINAL_NETLIST) &: $(PNR_DIR)/finish.sha256
	$(PNR_RUN) -log $(PNR_DIR)/final.log flow/finish.tcl

# the cells' and the macros' layouts merged under the routed design
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py $(FINAL_DEF) $@

# hand-off views
# The layout's own views are written once, and the timing models and constraints once for each mclk
# grade, in a folder of its own. Each timing model is written in a session of its own corner, from
# constraints without the driving cells, which would otherwise count into every arc from a port.
export HANDOFF_DIR := $(BUILD)/handoff
grade_handoff = $(HANDOFF_DIR)/mclk_$(1)
MODEL_CORNERS := SS TT FF
HANDOFF_MODES := func shift
LAYOUT_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).v \
                $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/chains.txt
grade_handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(call grade_handoff,$(1))/$(mode)_$(corner).sdc))
grade_model_sdc = $(foreach corner,$(MODEL_CORNERS),$(call grade_handoff,$(1))/model_$(corner).sdc)
grade_models = $(foreach corner,$(MODEL_CORNERS),$(call grade_handoff,$(1))/$(TOP)_$(corner).lib)
HANDOFF_SDC := $(foreach grade,$(MCLK_GRADES),$(call grade_handoff_sdc,$(grade)))
MODEL_SDC := $(foreach grade,$(MCLK_GRADES),$(call grade_model_sdc,$(grade)))
HANDOFF_VIEWS := $(LAYOUT_VIEWS) $(HANDOFF_SDC) $(foreach grade,$(MCLK_GRADES),$(call grade_models,$(grade)))
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIB_FILES))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) handoff-check views-check views-check-fault pin-access-check hold-summary

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef &: $(PNR_DIR)/final.odb flow/settings.tcl flow/abstract.tcl \
    flow/abstract_pins.py $(call stage_hook,abstract)
	mkdir -p $(HANDOFF_DIR)
	$(PNR_RUN) -log $(HANDOFF_DIR)/abstract.log flow/abstract.tcl
	python3 -B flow/abstract_pins.py $(TECH_LEF) $(HANDOFF_DIR)/$(TOP).written.lef $(HANDOFF_DIR)/$(TOP).lef

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/chains.txt: $(SCAN_CHAIN_LIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# constraints of one grade with the port budgets resolved on the built trees, for each mode and corner
$(call grade_handoff_sdc,%) &: $(call grade_sdc,%) constraints/shift.sdc \
    $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef flow/handoff_sdc.tcl $(call stage_hook,handoff_sdc)
	mkdir -p $(@D)
	for corner in $(MODEL_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    mode_sdc=constraints/$$mode.sdc; sources=$$mode_sdc; \
	    if [ $$mode = func ]; then mode_sdc=$(call grade_sdc,$*); sources="constraints/mclk_$*.sdc and constraints/func.sdc"; fi; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODE_SDC=$$mode_sdc HANDOFF_SOURCES="$$sources" \
	      HANDOFF_SDC_DIR=$(@D) CORNER_LIB_FILES="$(call corner_libs,$${corner})" \
	      $(PNR_RUN) -log $(@D)/sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl || exit 1; \
	  done; \
	done

$(call grade_model_sdc,%) &: $(foreach corner,$(MODEL_CORNERS),$(call grade_handoff,%)/func_$(corner).sdc)
	for corner in $(MODEL_CORNERS); do \
	  grep -v '^set_driving_cell' $(@D)/func_$$corner.sdc > $(@D)/model_$$corner.sdc || exit 1; \
	done

$(call grade_models,%) &: $(HANDOFF_DIR)/$(TOP).spef $(call grade_model_sdc,%) flow/timing_model.tcl \
    $(call stage_hook,timing_model)
	for corner in $(MODEL_CORNERS); do \
	  MODEL_CORNER=$$corner MODEL_GRADE=$* MODEL_DIR=$(@D) MODEL_LIB_FILES="$(call corner_libs,$${corner})" \
	    $(PNR_RUN) -log $(@D)/model_$$corner.log flow/timing_model.tcl || exit 1; \
	done
