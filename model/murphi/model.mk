MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := stop_step stall_pipeline
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_SOURCE)/faults/*.sed)))
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_FAULT_PROGRAMS := $(addprefix $(MODEL_BUILD)/fault_,$(MODEL_FAULTS))

.PHONY: model model-faults

# every model must report no error within the time limit
model: $(MODEL_PROGRAMS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$name: pass, $$(grep 'states,' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    sed -n '/error trace for/,/^Startstate/p' $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# every fault must be caught, with its expected message
model-faults: $(MODEL_FAULT_PROGRAMS)
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  log=$(MODEL_BUILD)/fault_$$fault.log; \
	  expect=$$(sed -n 's/^# expect: //p' $(MODEL_SOURCE)/faults/$$fault.sed); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault_$$fault > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 1 ] && grep -q -F "$$expect" $$log; then \
	    echo "fault $$fault: caught ($$expect)"; \
	  else \
	    echo "fault $$fault: NOT CAUGHT (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_PROGRAMS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a fault is a sed script applied to the model named before its first dot
define MODEL_FAULT_RULE
$(MODEL_BUILD)/fault_$(1).m: $(MODEL_SOURCE)/faults/$(1).sed $(MODEL_SOURCE)/$(firstword $(subst ., ,$(1))).m
	@mkdir -p $(MODEL_BUILD)
	sed -f $$< $$(word 2,$$^) > $$@
	@if cmp -s $$@ $$(word 2,$$^); then echo "fault $(1) changes nothing"; rm -f $$@; exit 1; fi
endef
$(foreach fault,$(MODEL_FAULTS),$(eval $(call MODEL_FAULT_RULE,$(fault))))

$(MODEL_FAULT_PROGRAMS): $(MODEL_BUILD)/fault_%: $(MODEL_BUILD)/fault_%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread
