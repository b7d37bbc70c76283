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
# and insertion, and the SRAM clock lead
LAYOUT_SESSIONS := area ss tt ff

layout-measures: $(MEASURED_LAYOUT)
	mkdir -p $(SCRIPTS_DIR)
	status=0; \
	for part in $(LAYOUT_SESSIONS); do \
	  report=$(SCRIPTS_DIR)/layout_measures_$$part.txt; \
	  rm -f $$report; \
	  LAYOUT=$(MEASURED_LAYOUT) LAYOUT_PART=$$part LAYOUT_SDC=$(SDC_FILE) LAYOUT_SHIFT_SDC=$(SHIFT_SDC_FILE) \
	    LAYOUT_SPEF=$(MEASURED_SPEF) LAYOUT_REPORT=$$report \
	    $(PNR) -threads $(THREADS) -no_splash -exit scripts/measure_layout.tcl > $${report%.txt}.log 2>&1 || status=1; \
	  cat $$report || tail -n 20 $${report%.txt}.log; \
	done; \
	exit $$status

# floorplan picture, standard cells by clock domain
FLOORPLAN_PICTURE := doc/floorplan.png

.PHONY: floorplan-picture

floorplan-picture: $(FLOORPLAN_PICTURE)

$(FLOORPLAN_PICTURE): $(FINAL_DEF) scripts/floorplan_picture.py scripts/netlist.py
	QT_QPA_PLATFORM=offscreen PYTHONDONTWRITEBYTECODE=1 python3 scripts/floorplan_picture.py $(FINAL_DEF) $@
