export PNR_DIR := $(BUILD)/pnr
export SYNTH_NETLIST

FLOORPLAN_DEF := $(PNR_DIR)/1_floorplan.def
PLACED_DEF := $(PNR_DIR)/3_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/3_detail_place.v
SCAN_CHAIN_LIST := $(PNR_DIR)/chains.txt
SIGNOFF_INPUTS += $(PLACED_DEF)

stage_hook = $(if $(PNR_HOOK_DIR),$(wildcard $(PNR_HOOK_DIR)/$(1).tcl))

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/short_row_taps.tcl flow/pdn.tcl flow/scan_swap.tcl $(call stage_hook,floorplan)
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.py $(call stage_hook,place)
DETAIL_PLACE_SCRIPTS := flow/settings.tcl flow/detail_place.tcl $(call stage_hook,detail_place)

# floorplan, pins, taps, power grid and scan flops
$(PNR_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(SDC_FILE) $(FLOORPLAN_SCRIPTS) flow/config.mk FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(FLOORPLAN_DEF): $(PNR_DIR)/floorplan.sha256
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

# global placement, scan stitching and design repair
$(PNR_DIR)/place.sha256: $(FLOORPLAN_DEF) $(PLACE_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PNR_DIR)/2_place.odb $(SCAN_CHAIN_LIST) &: $(PNR_DIR)/place.sha256
	$(PNR_RUN) -log $(PNR_DIR)/2_place.log flow/place.tcl

# detailed placement, timing report and the flow's own gates
$(PNR_DIR)/detail_place.sha256: $(PNR_DIR)/2_place.odb $(DETAIL_PLACE_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PNR_DIR)/detail_place.sha256
	$(PNR_RUN) -log $(PNR_DIR)/3_detail_place.log flow/detail_place.tcl
