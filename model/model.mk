# Murphi models of the protocol and of the residency pipeline, run outside CI

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --set-capacity 1073741824
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-variants

# Generate, compile and run one model; a time-out, an error (a cover that is
# never hit counts as one) or a missing summary fails the target
define model_run
	@mkdir -p $(dir $(2))
	rumur $(RUMUR_FLAGS) --output $(2).c $(1)
	$(CC) $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread
	timeout $(MODEL_SECONDS) $(2) > $(2).log 2>&1 || { tail -n 60 $(2).log; exit 1; }
	grep -q 'No error found' $(2).log
	@grep -E 'states, .* rules fired' $(2).log | sed 's|^|$(notdir $(2)): |'
	@grep -E 'cover ".*" hit' $(2).log | sed -E 's|^[[:space:]]*|$(notdir $(2)): |'
endef

model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(call model_run,model/protocol.m,$(MODEL_DIR)/protocol)
	$(call model_run,model/residency.m,$(MODEL_DIR)/residency)

# A variant switches one fix off and must fail with its own message
define model_variant
	@mkdir -p $(MODEL_DIR)/variants
	sed $(3) model/$(2).m > $(MODEL_DIR)/variants/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/variants/$(1).c $(MODEL_DIR)/variants/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/variants/$(1) $(MODEL_DIR)/variants/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/variants/$(1) > $(MODEL_DIR)/variants/$(1).log 2>&1; test $$? -eq 1
	grep -q '$(4)' $(MODEL_DIR)/variants/$(1).log
	@echo "$(1): fails as expected ($(4))"
endef

model-variants:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(call model_variant,no_units,protocol,-e 's/^  UNITS: true;/  UNITS: false;/',invariant "no lost CQ" failed)
	$(call model_variant,same_set_numbers,protocol,-e 's/^  NEW_SET_NUMBERS: true;/  NEW_SET_NUMBERS: false;/',early release)
	$(call model_variant,open_without_wait,protocol,-e 's/^  OPEN_WAITS: true;/  OPEN_WAITS: false;/',slot reopened while its old generation is in flight)
	$(call model_variant,distance_change,protocol,-e 's/^  DISTANCE_FIXED: true;/  DISTANCE_FIXED: false;/' -e 's/^  DISTANCE: 3;/  DISTANCE: 5;/',rewrite overtakes an older one)
	$(call model_variant,error_before_live,protocol,-e 's/^  LIVE_BEFORE_ERROR: true;/  LIVE_BEFORE_ERROR: false;/',write error of a CQ that is not live)
	$(call model_variant,fail_waits_for_room,protocol,-e 's/^  UNITS: true;/  UNITS: false;/' -e 's/^  FAIL_WAITS_FOR_ROOM: false;/  FAIL_WAITS_FOR_ROOM: true;/' -e 's/^  QUEUE: 2;/  QUEUE: 1;/' -e 's/^  SLOTS: 2;/  SLOTS: 1;/' -e 's/^  DISTANCE: 3;/  DISTANCE: 5;/' -e 's/^  CLOSES: true;/  CLOSES: false;/',deadlock)
	$(call model_variant,two_forward_sources,residency,-e 's/^  RESULT_STAGES: 0;/  RESULT_STAGES: 1;/',merge uses read data that collided)
	$(call model_variant,one_forward_source,residency,-e 's/^  FORWARD_SOURCES: 2;/  FORWARD_SOURCES: 1;/',merge uses read data that collided)
	$(call model_variant,no_younger_forward,residency,-e 's/^  FORWARD_YOUNGEST: true;/  FORWARD_YOUNGEST: false;/',a write loses an earlier write of its word)
	$(call model_variant,passes_before_clears,residency,-e 's/^  HOLD_FOR_CLEARS: true;/  HOLD_FOR_CLEARS: false;/',bitmap word differs from the OR)
	$(call model_variant,count_without_recheck,residency,-e 's/^  RECHECK_AT_COUNT: true;/  RECHECK_AT_COUNT: false;/',release of a slot that is not open)
