# Protocol models

MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-messages model-pipeline

model: packages
	$(MAKE) model-messages model-pipeline

model-messages: $(MODEL_DIR)/wdb_messages
	@echo "model: checking message model"
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/wdb_messages.log 2>&1 || { tail -40 $(MODEL_DIR)/wdb_messages.log; exit 1; }
	@grep -A4 "^Status" $(MODEL_DIR)/wdb_messages.log | grep -v "^$$"
	@grep "states, " $(MODEL_DIR)/wdb_messages.log

model-pipeline: $(MODEL_DIR)/wdb_pipeline
	@echo "model: checking pipeline model"
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/wdb_pipeline.log 2>&1 || { tail -40 $(MODEL_DIR)/wdb_pipeline.log; exit 1; }
	@grep -A4 "^Status" $(MODEL_DIR)/wdb_pipeline.log | grep -v "^$$"
	@grep "states, " $(MODEL_DIR)/wdb_pipeline.log

# Generate and compile each verifier
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread
