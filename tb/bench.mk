# Testbench runs in Verilator

BENCH_DIR := build/bench
BENCH_RUNS := workload latency wide backpressure ownership edges reset apbreset monitor alert_hold errors protocol early_head idle_gap
BENCH_LONG_RUNS := sequence wrap
BENCH_PERIOD_NS := 1.25
BENCH_SOURCES := $(filter-out +%,$(subst $${FLOW_HOME},$(FLOW_HOME),$(shell cat tb/files.f)))
BENCH_BINARY := $(BENCH_DIR)/verilator/collector_tb

# Build the bench with the design
$(BENCH_BINARY): tb/files.f $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building in $(BENCH_DIR)/verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  --top-module collector_tb -Mdir $(BENCH_DIR)/verilator -o collector_tb -f tb/files.f \
	  > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

# Run every run, each ending in BENCH PASS; bench-long runs the long ones apart
.PHONY: bench bench-long
bench: RUNS = $(BENCH_RUNS)
bench-long: RUNS = $(BENCH_LONG_RUNS)
bench bench-long: $(BENCH_BINARY)
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "$@: $$run passed ($$(grep -h '^FIGURE' $$log | sed 's/^FIGURE //' | paste -sd ',' -))"; \
	  else \
	    failed=$$((failed + 1)); echo "$@: $$run FAILED, see $$log"; grep -m 5 '^ERROR' $$log; \
	  fi; \
	done; \
	echo "$@: all runs took $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
