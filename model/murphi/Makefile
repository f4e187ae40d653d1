MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../../build/model)
MODEL_NAMES := hpt_channel hpt_pipe

RUMUR ?= rumur
RUMUR_THREADS ?= 4
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# Each variant drops one rule and must fail.
CHANNEL_VARIANTS := NO_SHADOW SHADOW_ACCEPTED_ONLY WRITES_WAIT_FOR_CPL_READY NO_LOOKUP_STOP_WAIT \
                    NO_FORWARDING UNORDERED_CONTROLLER WALKER_BEFORE_COMPLETION
PIPE_VARIANTS := NO_CREDIT_RESERVATION NO_SET_BYPASS NO_VICTIM_BYPASS NO_SHADOW \
                 LOOKUP_WITHOUT_BYPASS WALKER_WITHOUT_BYPASS WALKER_BEFORE_COMPLETION LATE_RESPONSE \
                 NO_DRAIN_TURN DRAIN_TURN_BEFORE_COMPLETION TURN_BLOCKS_LOOKUPS

.PHONY: model model-variants
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name) $(MODEL_BUILD)/$(name).c)

# MODELS AS PLANNED

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).pass)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(RUMUR_THREADS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	rm -f $@
	start=$$(date +%s); $< > $(MODEL_BUILD)/$*.log; echo "$*: $$(( $$(date +%s) - start )) s" > $(MODEL_BUILD)/$*.time
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'
	cat $(MODEL_BUILD)/$*.time
	touch $@

# VARIANTS
# One thread and no symmetry reduction give the shortest and plainest traces.

model-variants:
	mkdir -p $(MODEL_BUILD)/variants
	@set -e; \
	for entry in $(addprefix hpt_channel:,$(CHANNEL_VARIANTS)) $(addprefix hpt_pipe:,$(PIPE_VARIANTS)); do \
	  name=$${entry%%:*}; variant=$${entry#*:}; base=$(MODEL_BUILD)/variants/$$name.$$variant; \
	  sed "s/^  VARIANT: AS_PLANNED;/  VARIANT: $$variant;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  grep -q "^  VARIANT: $$variant;" $$base.m; \
	  $(RUMUR) --quiet --threads 1 --symmetry-reduction off --output $$base.c $$base.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  if $$base > $$base.log; then echo "$$name $$variant: no counterexample"; exit 1; fi; \
	  printf '%s %s: %s\n' $$name $$variant \
	    "$$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated' $$base.log | sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //')"; \
	done
