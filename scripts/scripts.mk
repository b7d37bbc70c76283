
# abstract pins and obstructions against the layout, and each timing model at its own corner
.PHONY: views-check

views-check: $(HANDOFF_VIEWS) $(MODEL_SDC) $(FINAL_DEF)
	python3 -B scripts/check_views.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF) \
	  $(foreach corner,$(MODEL_CORNERS),--model $(corner) $(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/model_$(corner).sdc)
