# Model checking

MODEL_DIR := build/model
MODEL_NAMES := flush_epoch bank_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 268435456

.PHONY: model model-variants model-tools

model-tools:
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get update && apt-get install -y rumur; }

# Build one verifier per model
$(MODEL_DIR)/%.verifier: formal/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

# Run every model; a time-out, an error or a missing summary fails
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name (limit $(MODEL_SECONDS) s)"; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 2 "State Space Explored" $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# Each deliberately broken variant must be caught
model-variants: model-tools
	@formal/broken_variants.sh $(MODEL_DIR)/variants "$(MODEL_RUMUR)" $(MODEL_SECONDS)
