# ============================================================================
# model.mk: build and run the protocol models
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 4

.PHONY: model
model: $(MODEL_BUILD)/rsc_messages.log $(MODEL_BUILD)/rsc_pipeline.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, deadlock included. Its log is
# kept only when it ends with no error found.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	./$< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep -E "states, .* rules fired" $@
