# metal-only trial on a copy of the routed layout: revision bit 16 moved to its tie-high cell, a spare
# flop joined to a clock leaf and a spare inverter from a live net into its data, nothing placed anew
TRIAL_DIR := $(BUILD)/trial
TRIAL_DEF := $(TRIAL_DIR)/trial.def
TRIAL_CONFIG := signoff/$(TOP)_trial.toml
TRIAL_CHECKS := frozen,routing,slack,clocks,electrical

.PHONY: metal-trial

$(TRIAL_DIR)/inputs.sha256: $(PNR_DIR)/final.odb flow/settings.tcl flow/metal_trial.tcl $(call stage_hook,metal_trial) FORCE
	@$(call stamp,$(TOOL_VERSIONS))

$(TRIAL_DEF): $(TRIAL_DIR)/inputs.sha256
	TRIAL_START=$(PNR_DIR)/final.odb TRIAL_DIR=$(TRIAL_DIR) $(PNR_RUN) -log $(TRIAL_DIR)/trial.log flow/metal_trial.tcl

# the sign-off's checks and the layout measures, each with a folder of its own
metal-trial: $(TRIAL_DEF) $(TRIAL_CONFIG)
	cat $(TRIAL_DIR)/changes.txt
	status=0; \
	signoff run $(TRIAL_CONFIG) --only $(TRIAL_CHECKS) --out $(TRIAL_DIR)/signoff || status=1; \
	$(MAKE) layout-measures MEASURED_LAYOUT=$(TRIAL_DEF) SCRIPTS_DIR=$(TRIAL_DIR)/measures || status=1; \
	exit $$status
