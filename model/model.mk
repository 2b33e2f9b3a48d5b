# Protocol models

MODEL_THREADS ?= 4
MODEL_DIR ?= build/model
MODEL_VARIANT ?= 0
MODEL_MESSAGES_SCENARIO ?= 7
MODEL_CYCLES_SCENARIO ?= 5
MODEL_SEQ_RANGE ?= 32
MODEL_ROW_RANGE ?= 8

model_check = MODEL_THREADS=$(MODEL_THREADS) MODEL_DIR=$(MODEL_DIR) bash model/check.sh
model_rules = VARIANT=$(MODEL_VARIANT)

# model-wrap compares S and G modulo small ranges, so that both wrap within the stream
.PHONY: model model-wrap
model: MODEL_RANGES =
model: MODEL_SUFFIX =
model-wrap: MODEL_RANGES = SEQ_RANGE=$(MODEL_SEQ_RANGE) ROW_RANGE=$(MODEL_ROW_RANGE)
model-wrap: MODEL_SUFFIX = _wrap
model model-wrap:
	@failed=; \
	$(model_check) messages$(MODEL_SUFFIX) model/collector_messages.m $(model_rules) $(MODEL_RANGES) \
	  SCENARIO=$(MODEL_MESSAGES_SCENARIO) || failed="$$failed messages"; \
	$(model_check) cycles$(MODEL_SUFFIX) model/collector_cycles.m $(model_rules) $(MODEL_RANGES) \
	  SCENARIO=$(MODEL_CYCLES_SCENARIO) || failed="$$failed cycles"; \
	$(model_check) cycles_deep$(MODEL_SUFFIX) model/collector_cycles.m $(model_rules) $(MODEL_RANGES) \
	  SCENARIO=$(MODEL_CYCLES_SCENARIO) QUEUE_CTUS=2 WINDOW_ROWS=3 || failed="$$failed cycles_deep"; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"
