# PROTOCOL MODEL CHECK

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model

# The verifier's exit code is zero only when no property failed and every
# cover was reached. A run past the time limit fails through timeout.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%-check)
	@for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name-check > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  echo "model $$name: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//') wall $$((end - start)) s"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	  echo "model $$name: PASS"; \
	done

$(MODEL_BUILD)/%-check: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<
