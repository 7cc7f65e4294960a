# make -C model model, or include model/Makefile from the top Makefile
MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../build/model)
MODEL_SOURCE := $(MODEL_DIR)/murphi

MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --pack-state off --set-capacity 4000000000
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

MODEL_RUNS := link_messages link_messages_no_reset tx_pipeline link_ring link_start
MODEL_VARIANTS := link_messages_no_holdoff tx_pipeline_stale_fields \
	tx_pipeline_late_retry_write link_ring_one_network link_ring_no_discard \
	link_start_early_issue link_start_short_wait link_start_staging_guard \
	link_start_no_cancel
MODEL_ALL := $(MODEL_RUNS) $(MODEL_VARIANTS)

.PHONY: model model-variants clean-model
.SECONDARY: $(MODEL_ALL:%=$(MODEL_BUILD)/%.m) $(MODEL_ALL:%=$(MODEL_BUILD)/%.c) \
	$(MODEL_ALL:%=$(MODEL_BUILD)/%.verifier)

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.pass)

model-variants: $(MODEL_VARIANTS:%=$(MODEL_BUILD)/%.fail)

# switch settings of each run
$(MODEL_BUILD)/link_messages.m: $(MODEL_SOURCE)/link_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
$(MODEL_BUILD)/link_messages_no_reset.m: $(MODEL_SOURCE)/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/RESETS: true;/RESETS: false;/' $< > $@
$(MODEL_BUILD)/link_messages_no_holdoff.m: $(MODEL_SOURCE)/link_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/DOWN_HOLDOFF: true;/DOWN_HOLDOFF: false;/' $< > $@
$(MODEL_BUILD)/tx_pipeline.m: $(MODEL_SOURCE)/tx_pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
$(MODEL_BUILD)/tx_pipeline_stale_fields.m: $(MODEL_SOURCE)/tx_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/FIELDS_RENEWED: true;/FIELDS_RENEWED: false;/' $< > $@
$(MODEL_BUILD)/tx_pipeline_late_retry_write.m: $(MODEL_SOURCE)/tx_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed 's/RETRY_WRITE_AT_SEQUENCE: true;/RETRY_WRITE_AT_SEQUENCE: false;/' $< > $@
$(MODEL_BUILD)/link_ring.m: $(MODEL_SOURCE)/link_ring.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
$(MODEL_BUILD)/link_ring_one_network.m: $(MODEL_SOURCE)/link_ring.m
	mkdir -p $(MODEL_BUILD)
	sed 's/TWO_NETWORKS: true;/TWO_NETWORKS: false;/' $< > $@
$(MODEL_BUILD)/link_ring_no_discard.m: $(MODEL_SOURCE)/link_ring.m
	mkdir -p $(MODEL_BUILD)
	sed 's/DISCARD_FOR_DOWN_OUTPUT: true;/DISCARD_FOR_DOWN_OUTPUT: false;/' $< > $@
$(MODEL_BUILD)/link_start.m: $(MODEL_SOURCE)/link_start.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@
$(MODEL_BUILD)/link_start_early_issue.m: $(MODEL_SOURCE)/link_start.m
	mkdir -p $(MODEL_BUILD)
	sed 's/DISCARD_UNTIL_LINK_UP: true;/DISCARD_UNTIL_LINK_UP: false;/' $< > $@
$(MODEL_BUILD)/link_start_short_wait.m: $(MODEL_SOURCE)/link_start.m
	mkdir -p $(MODEL_BUILD)
	sed 's/UP_WAIT: 16;/UP_WAIT: 8;/' $< > $@
$(MODEL_BUILD)/link_start_staging_guard.m: $(MODEL_SOURCE)/link_start.m
	mkdir -p $(MODEL_BUILD)
	sed 's/DOWN_IGNORES_STAGING: true;/DOWN_IGNORES_STAGING: false;/' $< > $@
$(MODEL_BUILD)/link_start_no_cancel.m: $(MODEL_SOURCE)/link_start.m
	mkdir -p $(MODEL_BUILD)
	sed 's/LOAD_CANCEL: true;/LOAD_CANCEL: false;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run passes only when the verifier ends within the limit with no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log > $@

# a variant passes only when it shows its counterexample; a liveness
# failure prints the property instead of an error trace
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	! timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "error(s) found" $(MODEL_BUILD)/$*.log
	grep -A2 -e "error trace for" -e "liveness property .* violated" $(MODEL_BUILD)/$*.log > $@

clean-model:
	rm -rf $(MODEL_BUILD)
