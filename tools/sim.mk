# Testbench runs in the four-state simulator

POPPY_SEED ?= 1
POPPY_DIR = $(BENCH_DIR)/poppy

# Run every bench run from unknown state
.PHONY: bench-4state
bench-4state:
	@mkdir -p $(POPPY_DIR)
	@passed=0; failed=0; start=$$(date +%s); \
	for run in $(BENCH_RUNS); do \
	  log=$(POPPY_DIR)/$$run.log; \
	  FLOW_HOME=$(FLOW_HOME) poppy sim -f tb/files.f --top collector_tb --seed $(POPPY_SEED) --threads 4 --build-threads 4 \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "bench-4state: $$run passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-4state: $$run FAILED (exit $$status), see $$log"; grep -m 5 '^ERROR' $$log; \
	  fi; \
	done; \
	echo "bench-4state: all runs took $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
