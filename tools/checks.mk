# Project checks

# Results of each speed grade, and the cell models that serve both
CHECKS_ROOT := build/checks
CHECKS_DIR := $(CHECKS_ROOT)$(GRADE_SUFFIX)$(ECO_SUFFIX)
CHECKS_PERIOD_TEXT := $(shell printf %.3f $(GRADE_PERIOD_NS))
CHECKS_THREADS := 4
CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FINAL_NETLIST ?= $(FINAL_DEF:.def=.v)
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)

# Limits of the specification
SLVT_LIMIT_PCT := 25
MONITOR_DROP_LIMIT_PCT := 1.5
IDLE_POWER_LIMIT_PCT := 15
SCAN_CHAINS := 8

# Inputs, each of which can be given on the command line
SLVT_INPUT ?= $(FINAL_DEF)
MONITOR_DROP_RUN ?= $(SIGNOFF_OUT)
MONITOR_DROP_LAYOUT ?= $(FINAL_DEF)
IDLE_POWER_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
IDLE_POWER_PARASITICS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SCAN_NETLIST ?= $(FINAL_NETLIST)
XRESET_NETLIST ?= $(FINAL_NETLIST)

# Name the slow corner of the standard cells and the views of the macros
CHECKS_CELL_LIBS := $(sort $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))
CHECKS_SUPPLY_LIB := $(firstword $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*))
CHECKS_LEFS := $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CHECKS_LEF_DIR)/fakeram_256x128.lef views/droop_monitor.lef
CHECKS_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["files"]))')

# Build simulation models of the cells and macros
CHECKS_MODELS := $(CHECKS_ROOT)/models
CHECKS_SIM_MODELS := $(CHECKS_MODELS)/cells.v $(CHECKS_MODELS)/gates.v $(CHECKS_MODELS)/fakeram_256x128.v \
  views/droop_monitor_env.sv views/droop_monitor.sv
CHECKS_SIM := poppy sim -nospecify --timescale 1ns/1ps

$(CHECKS_MODELS)/cells.v: $(CHECKS_CELL_LIBS)
	@echo "models: cell functions from $(words $^) Liberty files"
	@mkdir -p $(@D)
	@yosys -q -l $@.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

$(CHECKS_MODELS)/gates.v: scripts/cell_models.tcl $(CHECKS_CELL_LIBS) $(CHECKS_LEFS)
	@mkdir -p $(@D)
	@tclsh scripts/cell_models.tcl $@ $(CHECKS_CELL_LIBS) $(CHECKS_LEFS)

# Correct the write of the kit's SRAM model, which ORs the new word into the old one
$(CHECKS_MODELS)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "models: FAIL, the SRAM model's write was not found"; exit 1; }
	mv $@.new $@

.PHONY: checks-models
checks-models: $(CHECKS_SIM_MODELS)

# Share of SLVT cells
.PHONY: slvt-share
slvt-share:
	@echo "slvt share: $(SLVT_INPUT), the one layout of both grades"
	tclsh scripts/slvt_share.tcl $(SLVT_LIMIT_PCT) $(SLVT_INPUT)

# Static drop at the monitor's supply pins, from the sign-off run
.PHONY: monitor-drop
monitor-drop:
	@echo "monitor drop: $(GRADE_NAME), clk at $(GRADE_PERIOD_NS) ns, sign-off run in $(MONITOR_DROP_RUN)"
	tclsh scripts/monitor_drop.tcl $(MONITOR_DROP_LIMIT_PCT) $(CHECKS_SUPPLY_LIB) u_monitor \
	  $(MONITOR_DROP_RUN) VDD VSS $(MONITOR_DROP_LAYOUT)

# Idle against full-load standard-cell power, at the grade's clock
# The dump runs in the four-state simulator because Verilator 5.046 stops with
# an internal error (V3Localize) when it traces this testbench.
IDLE_POWER_DIR := $(CHECKS_DIR)/idle_power
IDLE_POWER_SIM = $(CHECKS_SIM) --x-initial 0 --cache $(IDLE_POWER_DIR)/cache --top idle_power_harness \
  $(CHECKS_SIM_MODELS) $(IDLE_POWER_NETLIST) $(filter-out $(CHECKS_SIM_MODELS),$(CHECKS_BENCH_FILES)) \
  scripts/idle_power_harness.sv +test=workload +period_ns=$(GRADE_PERIOD_NS)
IDLE_POWER_ENV := POWER_LEFS="$(CHECKS_LEFS)" POWER_LIBS="$(CHECKS_CELL_LIBS) $(MACRO_SLOW_LIBS)" \
  POWER_NETLIST=$(IDLE_POWER_NETLIST) POWER_PARASITICS=$(IDLE_POWER_PARASITICS) POWER_SDC=$(GRADE_SDC) \
  POWER_SCOPE=idle_power_harness/bench/dut POWER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: idle-power
idle-power: $(CHECKS_SIM_MODELS)
	@for input in $(IDLE_POWER_NETLIST) $(IDLE_POWER_PARASITICS); do \
	  test -f $$input || { echo "idle power: FAIL, $$input is missing"; exit 1; }; done
	@case $(IDLE_POWER_PARASITICS) in $(SIGNOFF_OUT)/*) cmp -s $(SIGNOFF_OUT)/layout/final.def $(FINAL_DEF) || \
	  { echo "idle power: FAIL, the sign-off run in $(SIGNOFF_OUT) measured another layout than $(FINAL_DEF)"; exit 1; };; esac
	rm -rf $(IDLE_POWER_DIR) && mkdir -p $(IDLE_POWER_DIR)
	@echo "idle power: $(GRADE_NAME), workload run with clk at $(GRADE_PERIOD_NS) ns on $(IDLE_POWER_NETLIST), log in $(IDLE_POWER_DIR)/run.log"
	$(IDLE_POWER_SIM) --threads $(CHECKS_THREADS) > $(IDLE_POWER_DIR)/run.log 2>&1 || true
	tclsh scripts/idle_power_windows.tcl $(IDLE_POWER_DIR)/run.log $(IDLE_POWER_DIR) $(GRADE_PERIOD_NS)
	@echo "idle power: dumping both windows"
	@$(IDLE_POWER_SIM) --threads 2 $$(cat $(IDLE_POWER_DIR)/busy.args) > $(IDLE_POWER_DIR)/busy.log 2>&1 & busy=$$!; \
	$(IDLE_POWER_SIM) --threads 2 $$(cat $(IDLE_POWER_DIR)/idle.args) > $(IDLE_POWER_DIR)/idle.log 2>&1; idle=$$?; \
	wait $$busy; busy=$$?; \
	grep -h "^activity" $(IDLE_POWER_DIR)/busy.log $(IDLE_POWER_DIR)/idle.log; \
	test $$busy -eq 0 -a $$idle -eq 0 || { echo "idle power: FAIL, a window run ended with an error"; exit 1; }
	@echo "idle power: power of both windows with $(GRADE_SDC), logs in $(IDLE_POWER_DIR)/*.power.log"
	@$(IDLE_POWER_ENV) POWER_VCD=$(IDLE_POWER_DIR)/busy.vcd POWER_OUT=$(IDLE_POWER_DIR)/busy.power \
	  openroad -exit -no_splash -threads 2 scripts/idle_power.tcl > $(IDLE_POWER_DIR)/busy.power.log 2>&1 & busy=$$!; \
	$(IDLE_POWER_ENV) POWER_VCD=$(IDLE_POWER_DIR)/idle.vcd POWER_OUT=$(IDLE_POWER_DIR)/idle.power \
	  openroad -exit -no_splash -threads 2 scripts/idle_power.tcl > $(IDLE_POWER_DIR)/idle.power.log 2>&1; idle=$$?; \
	wait $$busy; busy=$$?; \
	grep -h "^power" $(IDLE_POWER_DIR)/busy.power.log $(IDLE_POWER_DIR)/idle.power.log; \
	test $$busy -eq 0 -a $$idle -eq 0 || { echo "idle power: FAIL, a power run ended with an error"; exit 1; }
	rm -f $(IDLE_POWER_DIR)/*.vcd
	tclsh scripts/idle_power_ratio.tcl $(IDLE_POWER_LIMIT_PCT) $(IDLE_POWER_DIR)

# Shift a pattern through every scan chain, at the 100 MHz of both grades
SCAN_DIR := $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift
scan-shift: $(CHECKS_SIM_MODELS)
	@test -f $(SCAN_NETLIST) || { echo "scan shift: FAIL, $(SCAN_NETLIST) is missing"; exit 1; }
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan shift: $(GRADE_NAME), clk and pclk at 10 ns (shift mode of both grades), log in $(SCAN_DIR)/shift.log"
	SCAN_LEFS="$(CHECKS_LEFS)" SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(SCAN_DIR)/chains.args \
	  openroad -exit -no_splash -threads 1 scripts/scan_trace.tcl > $(SCAN_DIR)/trace.log 2>&1; status=$$?; \
	  grep "^scan trace" $(SCAN_DIR)/trace.log; \
	  test $$status -eq 0 -a -s $(SCAN_DIR)/chains.args || { echo "scan shift: FAIL, the chains could not be traced"; exit 1; }
	$(CHECKS_SIM) --threads $(CHECKS_THREADS) --top scan_shift_tb $(CHECKS_SIM_MODELS) $(SCAN_NETLIST) \
	  scripts/scan_shift_tb.sv $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep "^scan shift" $(SCAN_DIR)/shift.log; \
	  test $$status -eq 0 && grep -qx "scan shift: PASS" $(SCAN_DIR)/shift.log || \
	  { grep -q "^scan shift: FAIL" $(SCAN_DIR)/shift.log || tail -5 $(SCAN_DIR)/shift.log; \
	    echo "scan shift: FAIL, see $(SCAN_DIR)/shift.log"; exit 1; }

# Reset from unknown state, with clk at the grade's period
XRESET_DIR := $(CHECKS_DIR)/xreset

.PHONY: xreset
xreset: $(CHECKS_SIM_MODELS)
	@test -f $(XRESET_NETLIST) || { echo "xreset: FAIL, $(XRESET_NETLIST) is missing"; exit 1; }
	rm -rf $(XRESET_DIR) && mkdir -p $(XRESET_DIR)
	@echo "xreset: $(GRADE_NAME), $(XRESET_NETLIST) from unknown state with clk at $(GRADE_PERIOD_NS) ns, log in $(XRESET_DIR)/sim.log"
	$(CHECKS_SIM) --threads $(CHECKS_THREADS) --top xreset_tb $(CHECKS_SIM_MODELS) $(XRESET_NETLIST) \
	  scripts/xreset_tb.sv +period_ns=$(GRADE_PERIOD_NS) > $(XRESET_DIR)/sim.log 2>&1; status=$$?; \
	  grep "^xreset" $(XRESET_DIR)/sim.log; \
	  test $$status -eq 0 && grep -qx "xreset: PASS" $(XRESET_DIR)/sim.log || \
	  { grep -q "^xreset: FAIL" $(XRESET_DIR)/sim.log || tail -5 $(XRESET_DIR)/sim.log; \
	    echo "xreset: FAIL, see $(XRESET_DIR)/sim.log"; exit 1; }; \
	  grep -q "^xreset: clk $(CHECKS_PERIOD_TEXT) ns," $(XRESET_DIR)/sim.log || \
	  { echo "xreset: FAIL, the testbench did not run clk at $(GRADE_PERIOD_NS) ns"; exit 1; }

.PHONY: checks
checks: slvt-share monitor-drop idle-power scan-shift xreset
	@echo "checks: all passed for $(GRADE_NAME), clk at $(GRADE_PERIOD_NS) ns"

# Show each check failing on its bad inputs
# A check passes here only when it fails on every case, as it must.
define expect_failure
	@echo "bad input: make $(1) $(2)"
	@if $(MAKE) --no-print-directory $(1) $(2); then echo "bad input: $(1) passed on $(2)"; exit 1; \
	  else echo "bad input: $(1) failed, as it must"; fi
endef

CHECKS_CASES := $(CHECKS_DIR)/cases

.PHONY: checks-bad slvt-share-bad monitor-drop-bad idle-power-bad scan-shift-bad xreset-bad
checks-bad: slvt-share-bad monitor-drop-bad idle-power-bad scan-shift-bad xreset-bad views-monitor-bad
	@echo "bad input: every check failed on its bad inputs"

slvt-share-bad:
	$(call expect_failure,slvt-share,SLVT_INPUT=tests/cases/slvt_heavy.v)

monitor-drop-bad:
	$(call expect_failure,monitor-drop,MONITOR_DROP_RUN=tests/cases/monitor_drop/over \
	  MONITOR_DROP_LAYOUT=tests/cases/monitor_drop/over/layout/final.def)
	$(call expect_failure,monitor-drop,MONITOR_DROP_RUN=tests/cases/monitor_drop/garbled \
	  MONITOR_DROP_LAYOUT=tests/cases/monitor_drop/garbled/layout/final.def)

# The power runs take minutes, so these cases hold the runs' outputs
idle-power-bad:
	@echo "bad input: idle power over the limit"
	@if tclsh scripts/idle_power_ratio.tcl $(IDLE_POWER_LIMIT_PCT) tests/cases/idle_power/over; then exit 1; fi
	@echo "bad input: a workload run that failed"
	@if tclsh scripts/idle_power_windows.tcl tests/cases/idle_power/failed/run.log $(CHECKS_CASES)/idle_power \
	  $(GRADE_PERIOD_NS); then exit 1; fi
	@echo "bad input: idle power failed on both, as it must"

scan-shift-bad:
	$(call expect_failure,scan-shift,SCAN_NETLIST=tests/cases/scan_broken.v)
	$(call expect_failure,scan-shift,SCAN_NETLIST=tests/cases/scan_gated.v)
	$(call expect_failure,scan-shift,SCAN_NETLIST=tests/cases/scan_ungated.v)

xreset-bad:
	$(call expect_failure,xreset,XRESET_NETLIST=tests/cases/xreset_unreset.v)
