# a functional ECO on a released layout
# The registers whose next state differs between the release's netlist and a new synthesis get the new
# logic, copied into the release's final database with every start cell locked (Hawea-DBG
# specification, section Release 1.1). The new RTL is synthesized with the release's settings in a
# build folder of its own, and the ECO gets a sign-off configuration of its own with a [frozen] start.
ECO_DIR := $(BUILD)/eco
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_BASE_DIR ?= $(PNR_DIR)
ECO_NEW_NETLIST ?=

ECO_FINAL_DEF := $(ECO_PNR_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_FINAL_ODB := $(ECO_PNR_DIR)/final.odb
ECO_CHAIN_LIST := $(ECO_PNR_DIR)/chains.txt
ECO_GDS := $(ECO_DIR)/gds/$(TOP).gds
ECO_LAYOUT := $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_ODB) $(ECO_CHAIN_LIST)
ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/clock_report.tcl flow/eco_count.tcl flow/eco_cones.py \
  $(call stage_hook,eco_count)

.PHONY: eco-layout eco-replaced eco-net-lengths eco-inputs

eco-layout: $(ECO_LAYOUT) $(ECO_GDS)

eco-inputs:
	@test -n "$(ECO_NEW_NETLIST)" || { echo "give ECO_NEW_NETLIST, the new synthesis"; exit 1; }
	@for file in $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/chains.txt $(ECO_NEW_NETLIST); do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; done

$(ECO_PNR_DIR)/eco.sha256: $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/chains.txt $(ECO_NEW_NETLIST) \
    $(SDC_FILE) $(ECO_SCRIPTS) FORCE | eco-inputs
	@$(call stamp,$(TOOL_VERSIONS) $(FAST_LIB_FILES))

$(ECO_LAYOUT) &: $(ECO_PNR_DIR)/eco.sha256
	mkdir -p $(ECO_PNR_DIR)
	ECO_START=$(ECO_BASE_DIR)/final.odb ECO_START_CHAINS=$(ECO_BASE_DIR)/chains.txt \
	  ECO_OLD_NETLIST=$(ECO_BASE_DIR)/final.v ECO_NEW_NETLIST=$(ECO_NEW_NETLIST) ECO_RESULT_DIR=$(ECO_PNR_DIR) \
	  $(PNR_RUN) -log $(ECO_PNR_DIR)/eco.log flow/eco_count.tcl

$(ECO_GDS): $(ECO_FINAL_DEF) flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL_DEF) $@

# the cells that the ECO's frozen check lets differ, from the ECO's own list of what it changed
eco-replaced: $(ECO_DIR)/replaced.toml

$(ECO_DIR)/replaced.toml: $(ECO_FINAL_DEF) eco/replaced.py
	python3 -B eco/replaced.py $(ECO_PNR_DIR)/reports/eco_cells.txt > $@

# routed wire length of the release and the ECO's layout, net by net
eco-net-lengths: $(ECO_FINAL_ODB)
	mkdir -p $(ECO_DIR)/net_lengths
	NET_LENGTHS_DB=$(ECO_BASE_DIR)/final.odb NET_LENGTHS_REPORT=$(ECO_DIR)/net_lengths/before.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(ECO_DIR)/net_lengths/before.log 2>&1
	NET_LENGTHS_DB=$(ECO_FINAL_ODB) NET_LENGTHS_REPORT=$(ECO_DIR)/net_lengths/after.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(ECO_DIR)/net_lengths/after.log 2>&1
	python3 -B scripts/compare_net_lengths.py $(ECO_DIR)/net_lengths/before.txt $(ECO_DIR)/net_lengths/after.txt
