# ------------------------------------------------------------------------------
# model.mk : build and run the two protocol models
# ------------------------------------------------------------------------------

MODEL_DIR    := build/model
MODELS       := messages pipeline
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

# ------------------------------------------------------------------ run
.PHONY: model

# Each model runs on every call. A model fails on an error trace, and one
# that has not finished within the limit fails as well.
model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name.bin > $(MODEL_DIR)/$$name.log 2>&1; then \
	    grep -v '^[[:space:]]*thread [0-9]*:' $(MODEL_DIR)/$$name.log | grep -E -m 4 'failed|rror|states, '; \
	    echo "model $$name failed or ran past $(MODEL_LIMIT) s, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log || { echo "model $$name gave no verdict"; exit 1; }; \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log; \
	done

# ------------------------------------------------------------------ build
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.c: protocol/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
