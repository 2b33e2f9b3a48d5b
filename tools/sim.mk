# Testbench runs in the four-state simulator

POPPY_SEED ?= 1

# Run every bench run from unknown state
.PHONY: bench-4state
bench-4state:
	@mkdir -p build/bench/poppy
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/bench/poppy/$$run.log; \
	  FLOW_HOME=$(FLOW_HOME) poppy sim -f tb/files.f --top collector_tb --seed $(POPPY_SEED) \
	    +test=$$run +period_ns=1.25 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "bench-4state: $$run passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-4state: $$run FAILED (exit $$status), see $$log"; grep -m 5 '^ERROR' $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
