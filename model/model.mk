# Protocol models

MODEL_THREADS ?= 4
MODEL_DIR ?= build/model
MODEL_VARIANT ?= 0
MODEL_MESSAGES_SCENARIO ?= 7
MODEL_CYCLES_SCENARIO ?= 5

model_check = MODEL_THREADS=$(MODEL_THREADS) MODEL_DIR=$(MODEL_DIR) bash model/check.sh
model_rules = VARIANT=$(MODEL_VARIANT)

.PHONY: model
model:
	@failed=; \
	$(model_check) messages model/collector_messages.m $(model_rules) \
	  SCENARIO=$(MODEL_MESSAGES_SCENARIO) || failed="$$failed messages"; \
	$(model_check) cycles model/collector_cycles.m $(model_rules) \
	  SCENARIO=$(MODEL_CYCLES_SCENARIO) || failed="$$failed cycles"; \
	$(model_check) cycles_deep model/collector_cycles.m $(model_rules) \
	  SCENARIO=$(MODEL_CYCLES_SCENARIO) QUEUE_CTUS=2 WINDOW_ROWS=3 || failed="$$failed cycles_deep"; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: PASS"
