# ============================================================================
# model.mk: build and run the protocol models
# ============================================================================

MODEL_BUILD   := build/model
MODEL_THREADS := 2

.PHONY: model model-faults
model: $(MODEL_BUILD)/rsc_messages.log $(MODEL_BUILD)/rsc_pipeline.log

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on any error, deadlock included. Its log is
# kept only when it ends with no error found.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	./$< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep -E "states, .* rules fired" $@

# ============================================================================
# Seeded faults
# ============================================================================

# Each fault is an edit of a copy of one model, and the copy must stop with
# the error named. A comma in an edit is written as $(comma), because the
# edits pass through call.
comma := ,

define model_fault
$(MODEL_BUILD)/fault_$(1).m: model/$(2).m
	mkdir -p $(MODEL_BUILD)
	sed '$(3)' $$< > $$@
	! cmp -s $$< $$@

$(MODEL_BUILD)/fault_$(1).check: $(MODEL_BUILD)/fault_$(1).bin
	! ./$$< > $$@.partial 2>&1
	grep -A 2 "error trace for the error" $$@.partial | grep -q '$(4)'
	mv $$@.partial $$@
	grep -E "states, .* rules fired" $$@

model-faults: $(MODEL_BUILD)/fault_$(1).check
endef

# The splitter no longer records a request that parks behind the next
$(eval $(call model_fault,link_bypass,rsc_messages,s/splitter\[s\]\.after := r;/splitter[s].after := -1;/,parked requests known in order))

# The reservation steps start without counting out the stream's returns
$(eval $(call model_fault,drain,rsc_pipeline,s/DRAIN_CYCLES    : 3;/DRAIN_CYCLES    : 0;/,stepping))

# Staging queue one entry short
$(eval $(call model_fault,staging_depth,rsc_pipeline,s/STAGING_DEPTH   : 6;/STAGING_DEPTH   : 5;/,staging queue overflow))

# A run's first release of two lines checks the queue place of its first bus only
$(eval $(call model_fault,bus_credit,rsc_messages,s/return forall k : slice_t do bus_credits\[k\] > 0 end;/return bus_credits[slice_of(r$(comma) requests[r].released)] > 0;/,no place in its bus))

# A next whose link is missing hands over to the head, cycle by cycle
$(eval $(call model_fault,link_hold,rsc_pipeline,s/  hand_over := next_ready \& !link_missing \& (resume_done | !head_ready);/  hand_over := next_ready \& (resume_done | !head_ready);/,every parked request is reachable))

# A read counts the request behind its own in the cycle after it parked
$(eval $(call model_fault,link_taken,rsc_pipeline,s/  seen := parked_count - (parked_last ? 1 : 0);/  seen := parked_count;/,link read before it is written))

# A raise step is taken without a spare line behind it
$(eval $(call model_fault,raise_unbacked,rsc_messages,s/           held\[s\]\[k\] > reserve\[s\] | spare\[k\] > 0/           true/,free lines cover every unused reservation))

# The same, cycle by cycle
$(eval $(call model_fault,raise_unbacked_cycle,rsc_pipeline,s/ \& reserve\[TRACKED\] < config_value \& raise_backed();/ \& reserve[TRACKED] < config_value;/,free lines cover every unused reservation))

# Shared lines are granted in the cycles in which a raise steps
$(eval $(call model_fault,shared_open,rsc_pipeline,s/  shared_open := !(old_config = CONFIG_DRAIN | old_config = CONFIG_STEP) \& !owed;/  shared_open := !owed;/,free lines cover every unused reservation))

# A run is decided without a free run record
$(eval $(call model_fault,run_record,rsc_pipeline,s/if (!run_valid | ends) \& record_credit > 0 \& !quiet(TRACKED) then/if (!run_valid | ends) \& !quiet(TRACKED) then/,run record overwritten))
