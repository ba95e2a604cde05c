# ============================================================================
# model.mk
# Murphi model checks of the filter and rate pipeline
# ============================================================================

MODEL_DIR     ?= build/model
MODEL_SOURCES ?= murphi/ack_filter.m murphi/rate_pipeline.m
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_LOGS  := $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_NAMES)))

vpath %.m $(sort $(dir $(MODEL_SOURCES)))

.PHONY: model model-force
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODEL_LOGS)

$(MODEL_DIR):
	mkdir -p $@

# ============================================================================
# Verifier generation and compile
# ============================================================================

$(MODEL_DIR)/%.c: %.m | $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur not found, install it with apt-get install -y rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Check runs
# ============================================================================

# The log is written on every run, and only the verifier's own summary line
# counts as a pass, so a crash or a cut-off run fails.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier model-force
	@echo "model: checking $*"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $@ 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, still running after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@; then \
	  grep -E "failed|error|Error" $@ | head -n 5; \
	  echo "model: $* FAILED (exit $$status), trace in $@"; exit 1; \
	fi; \
	grep -E "states, .* rules fired" $@ | sed "s/^[[:space:]]*/model: $* passed, /"

model-force:
