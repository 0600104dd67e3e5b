# model targets

MODEL_DIR := build/model
MODEL_THREADS := 4
MODELS := slot_life pick_pipe

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

# The clock rule is always enabled, so stuck states are found by the
# liveness property of each model and rumur's own deadlock check is off.
$(MODELS:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that runs past five minutes counts as a failure.
$(MODELS:%=$(MODEL_DIR)/%.log): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.run 2>&1
	grep -q "No error found" $@.run
	mv $@.run $@
