# Protocol models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_NAMES := messages pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

# Bound the pipeline model by depth in cycles, since its full state space takes far longer than five minutes
RUMUR_FLAGS_pipeline := --bound 36

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD):
	mkdir -p $@

# Generate and compile each verifier
$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier with a time limit
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: checking"
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "^\s+cover|states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -A2 "error trace for\|violated" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: pass"
