# release 1.1: the saturating, loadable handshake count, made as an ECO on release 1.0's layout
# Release 1.0's sources stay as they are. The patches apply to a copy under the build folder, which
# is synthesized, simulated and signed off with the ECO's own configuration.
ECO_NAME := $(TOP)_eco1
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model tests
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' 2>/dev/null | sort) design.json

ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_FINAL_DEF := $(ECO_PNR_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_FINAL_ODB := $(ECO_PNR_DIR)/final.odb
ECO_CHAIN_LIST := $(ECO_PNR_DIR)/chains.txt
ECO_GDS := $(ECO_DIR)/gds/$(TOP).gds
ECO_LAYOUT := $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_ODB) $(ECO_CHAIN_LIST)

# the project's targets on the patched copy; the ECO's layout is made here and never by the flow
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) RTL_LIST=$(ECO_SOURCE)/rtl/files.f BENCH=$(ECO_SOURCE)/tb/hawea_dbg_tb.sv \
  DESIGN_JSON=$(ECO_SOURCE)/design.json CASES=$(ECO_SOURCE)/tests/cases SIGNOFF_CONFIG=$(ECO_CONFIG) \
  $(foreach file,$(ECO_LAYOUT),-o $(file))

.PHONY: eco-source eco-synth eco-sim eco-layout eco-ci eco-signoff eco-release eco-handoff release-1.1

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/inputs.sha256: $(ECO_PATCHES) $(ECO_TREE_FILES) eco/relocate.py FORCE
	@$(call stamp,$(ECO_TREES))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/tree
	mkdir -p $(ECO_SOURCE)/tree
	cp -r $(ECO_TREES) design.json $(ECO_SOURCE)/tree/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE)/tree < $$patch || exit 1; done
	find $(ECO_SOURCE)/tree -name '*.orig' -delete
	cd $(ECO_SOURCE) && rm -rf $(ECO_TREES) && mv tree/* . && rmdir tree
	python3 -B eco/relocate.py --root $(ECO_SOURCE) --trees $(ECO_TREES)

# synthesis of the patched copy with release 1.0's settings, and its equivalence with the patched RTL
eco-synth: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) synth equivalence

eco-sim: $(ECO_SOURCE)/design.json
	$(ECO_MAKE) sim sim-long

# the ECO on release 1.0's final database
ECO_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/clock_report.tcl flow/eco_count.tcl flow/eco_cones.py \
  $(call stage_hook,eco_count)

eco-layout: $(ECO_LAYOUT) $(ECO_GDS)

$(ECO_PNR_DIR)/eco.sha256: $(PNR_DIR)/final.odb $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(ECO_SYNTH_NETLIST) $(ECO_SCRIPTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(FAST_LIB_FILES))

$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/design.json
	$(ECO_MAKE) synth

$(ECO_LAYOUT) &: $(ECO_PNR_DIR)/eco.sha256
	mkdir -p $(ECO_PNR_DIR)
	ECO_START=$(PNR_DIR)/final.odb ECO_START_CHAINS=$(SCAN_CHAIN_LIST) ECO_OLD_NETLIST=$(FINAL_NETLIST) \
	  ECO_NEW_NETLIST=$(ECO_SYNTH_NETLIST) ECO_RESULT_DIR=$(ECO_PNR_DIR) \
	  $(PNR_RUN) -log $(ECO_PNR_DIR)/eco.log flow/eco_count.tcl

$(ECO_GDS): $(ECO_FINAL_DEF) flow/gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL_DEF) $@

# the cells that the frozen check lets differ, written from the ECO's own list of what it changed
ECO_REPLACED := signoff/$(ECO_NAME).replaced.toml

.PHONY: eco-replaced

eco-replaced: $(ECO_DIR)/replaced.toml
	cp $< $(ECO_REPLACED)

$(ECO_DIR)/replaced.toml: $(ECO_FINAL_DEF) eco/replaced.py
	python3 -B eco/replaced.py $(ECO_PNR_DIR)/reports/eco_cells.txt > $@

# checks of the patched sources that need no layout
eco-ci: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

# the whole sign-off of the ECO's configuration and the own checks on its netlist and layout
ECO_FAILURES := $(ECO_DIR)/signoff_failures.txt

eco-signoff: eco-synth eco-sim $(ECO_LAYOUT) $(ECO_GDS) $(ECO_DIR)/replaced.toml
	rm -f $(ECO_FAILURES)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || echo "the sign-off failed" >> $(ECO_FAILURES)
	$(ECO_MAKE) -k own-checks SCAN_NETLIST=$(ECO_FINAL_NETLIST) RESET_NETLIST=$(ECO_FINAL_NETLIST) \
	  MEASURED_LAYOUT=$(ECO_FINAL_DEF) SCAN_CHAIN_LIST=$(ECO_CHAIN_LIST) || echo "an own check failed" >> $(ECO_FAILURES)
	@if [ -s $(ECO_FAILURES) ]; then cat $(ECO_FAILURES); exit 1; fi

eco-release: eco-signoff
	signoff run $(ECO_CONFIG) --release

# hand-off views of the ECO's layout, made by the flow's own rules in the ECO's build folder
eco-handoff: $(ECO_LAYOUT) $(ECO_GDS)
	$(ECO_MAKE) handoff -o $(ECO_GDS)

release-1.1:
	$(MAKE) eco-signoff SIGNOFF_FLAGS=--record
	signoff run $(ECO_CONFIG) --release
	$(MAKE) eco-handoff

# pictures of the ECO's layout: the routed layout, and the cells by clock domain with the ECO's own in red
ECO_PICTURE := doc/layout-1.1.png
ECO_CELLS_PICTURE := doc/eco-cells-1.1.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE) $(ECO_CELLS_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/picture.py $(ECO_FINAL_DEF) $@

$(ECO_CELLS_PICTURE): $(ECO_FINAL_DEF) scripts/floorplan_picture.py scripts/netlist.py
	QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 python3 scripts/floorplan_picture.py $(ECO_FINAL_DEF) $@ \
	  '^eco1_|saturated'

# wire length against release 1.0, net by net
.PHONY: eco-net-lengths

eco-net-lengths: $(ECO_FINAL_ODB) $(PNR_DIR)/final.odb
	mkdir -p $(ECO_DIR)/net_lengths
	NET_LENGTHS_DB=$(PNR_DIR)/final.odb NET_LENGTHS_REPORT=$(ECO_DIR)/net_lengths/before.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(ECO_DIR)/net_lengths/before.log 2>&1
	NET_LENGTHS_DB=$(ECO_FINAL_ODB) NET_LENGTHS_REPORT=$(ECO_DIR)/net_lengths/after.txt \
	  $(PNR_RUN) scripts/net_lengths.tcl > $(ECO_DIR)/net_lengths/after.log 2>&1
	python3 -B scripts/compare_net_lengths.py $(ECO_DIR)/net_lengths/before.txt $(ECO_DIR)/net_lengths/after.txt
