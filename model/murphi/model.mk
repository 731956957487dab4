# ============================================================================
# model.mk
# Murphi protocol models, generated and checked
# ============================================================================

MODEL_SOURCE_DIR := model/murphi
MODEL_BUILD_DIR  := build/model
MODEL_NAMES      := l15_messages l15_bank_pipe
MODEL_THREADS    := 4
MODEL_SECONDS    := 300

MODEL_PROGRAMS := $(addprefix $(MODEL_BUILD_DIR)/,$(MODEL_NAMES))

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD_DIR)/%.c

# tools
model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc not found"; exit 1; }

# verifier sources and programs
$(MODEL_BUILD_DIR)/%.c: $(MODEL_SOURCE_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD_DIR)/%: $(MODEL_BUILD_DIR)/%.c | model-tools
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when its verifier exits 0 within the time limit and
# reports no error, since a killed run prints no summary.
model: model-tools $(MODEL_PROGRAMS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$log | tail -n 1 | awk '{print $$1}'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_SECONDS) s (log $$log)"; \
	    status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, exit $$code (log $$log)"; \
	    grep -E 'failed|violated|not hit|error' $$log | grep -v 'No error found' | head -n 5; \
	    status=1; \
	  else \
	    echo "model $$name: pass, $$states states in $$seconds s"; \
	  fi; \
	done; \
	exit $$status
