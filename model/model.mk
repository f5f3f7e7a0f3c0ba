# ============================================================================
# model.mk    Murphi model checks of the ordering protocol
# ============================================================================

BUILD_DIR     ?= build
MODEL_SOURCE  := model/murphi
MODEL_BUILD   := $(BUILD_DIR)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
MODEL_NAMES   := ore_messages ore_pipeline

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD):
	mkdir -p $@

# The verifier is generated with its thread count fixed, so runs repeat.
$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)): $(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A time-out, an error trace or a missing verdict line fails the target.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, at most $(MODEL_TIMEOUT) s"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	grep -A2 "error trace for the error\|violated\|not hit" $<.log || true; \
	grep "states, .* rules fired" $<.log || true; \
	if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status)"; exit 1; fi; \
	grep -q "No error found" $<.log || { echo "model $*: FAIL (no verdict)"; exit 1; }; \
	echo "model $*: PASS"
