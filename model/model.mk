# ----------------------------------------------------------------------
# model.mk  Murphi protocol models checked with rumur
# ----------------------------------------------------------------------

MODEL_DIR      := $(BUILD)/model
MODEL_THREADS  ?= 4
MODEL_SECONDS  ?= 300
MODEL_NAMES    := lsu_messages lsu_pipeline
MODEL_CASES    := $(basename $(notdir $(wildcard tests/cases/lsu_*-*.patch)))

# Unpacked search data costs memory that these models can spare and
# shortens the run.
RUMUR_FLAGS    := --quiet --threads $(MODEL_THREADS) --pack-state off

.PHONY: model model-cases $(MODEL_NAMES:%=model-%) $(MODEL_CASES:%=model-case-%)

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

model: $(MODEL_NAMES:%=model-%)

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, an error or a missing summary fails the target.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%
	@echo "model $*: checking, log in $(MODEL_DIR)/$*.log"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^[[:space:]]+[0-9]+ states, " $(MODEL_DIR)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for the error\|liveness property" $(MODEL_DIR)/$*.log | head -8; \
	  echo "model $*: FAIL"; \
	  exit 1; \
	fi
	@echo "model $*: PASS"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each case removes one rule from a model and must fail with the message
# named on its first line.
model-cases: $(MODEL_CASES:%=model-case-%)

$(MODEL_CASES:%=model-case-%): model-case-%: tests/cases/%.patch
	@mkdir -p $(MODEL_DIR)/cases
	patch --quiet --output=- model/$(firstword $(subst -, ,$*)).m $< > $(MODEL_DIR)/cases/$*.m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/cases/$*.c $(MODEL_DIR)/cases/$*.m
	gcc -O2 -mcx16 -o $(MODEL_DIR)/cases/$* $(MODEL_DIR)/cases/$*.c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/cases/$* > $(MODEL_DIR)/cases/$*.log 2>&1; \
	status=$$?; \
	expected=$$(sed -n 's/^Expected: //p' $<); \
	if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -qF "$$expected" $(MODEL_DIR)/cases/$*.log; then \
	  echo "model case $*: fails as expected ($$expected)"; \
	else \
	  echo "model case $*: FAIL, exit $$status without \"$$expected\""; \
	  exit 1; \
	fi
