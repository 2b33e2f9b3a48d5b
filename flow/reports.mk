# Layout pictures, path, power and integration reports, and the floorplan check

.PHONY: flow-pictures layout-picture floorplan-picture floorplan-check
flow-pictures: $(foreach stage,2_floorplan 3_place 4_cts 5_route 7_eco,$(FLOW_DIR)/$(stage).png)
layout-picture: $(LAYOUT_DIR)/layout.png
floorplan-picture: $(FLOW_DIR)/floorplan.png

# Draw the signed-off layout of the judged change small, for the documents
$(LAYOUT_DIR)/layout.png: $(FINAL_DEF) flow/picture.tcl
	@echo "flow: drawing $@"
	@mkdir -p $(LAYOUT_DIR)/logs
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  openroad -exit -no_init -no_splash -threads 4 flow/picture.tcl > $(LAYOUT_DIR)/logs/layout_picture.log 2>&1 || \
	  { tail -n 20 $(LAYOUT_DIR)/logs/layout_picture.log; exit 1; }
	@convert $@ -strip -colors 32 $@

# Draw a stage without its power grid
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	@echo "flow: drawing $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_init -no_splash -threads 4 flow/picture.tcl > $(FLOW_DIR)/logs/$*_picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/logs/$*_picture.log; exit 1; }

# Hold the placed design and the settings to the floorplan and scan targets,
# and an ECO's final layout to the same keep-outs, pins and chains
.PHONY: floorplan-check floorplan-check-placed floorplan-check-final
floorplan-check: floorplan-check-placed $(if $(filter none,$(ECO)),,floorplan-check-final)

floorplan-check-placed: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def
	@openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|[0-9]+ passed)' $(FLOW_DIR)/logs/floorplan_check.log; exit $$status

floorplan-check-final: $(FLOW_DIR)/2_floorplan.def $(FINAL_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@FLOORPLAN_CHECK_DEF=$(FINAL_DEF) openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|[0-9]+ passed)' $(LAYOUT_DIR)/logs/floorplan_check.log; exit $$status

# Show the floorplan check failing on copies of the placed design with its
# spares broken. In the first the north quarter's clusters are removed, a tie
# cell is gone, a spare sits in the monitor's keep-out and a spare flop is
# renamed off the exemption. In the second a spare flop's clock is tied low,
# which the early sign-off run lets pass. Each item named must fail.
FLOORPLAN_BAD_SOURCE ?= $(FLOW_DIR)/3_place.def
FLOORPLAN_BAD_DIR = $(CHECKS_ROOT)/floorplan_bad
FLOORPLAN_BAD_CASES := spares_broken spare_clock_tied
spares_broken_fails := spare_clusters spare_kinds spare_reach spare_keepout spare_isolation monitor_halo scan_chains
spare_clock_tied_fails := spare_isolation

.PHONY: floorplan-check-bad $(addprefix floorplan-check-bad-,$(FLOORPLAN_BAD_CASES))
floorplan-check-bad: $(addprefix floorplan-check-bad-,$(FLOORPLAN_BAD_CASES))
	@echo "bad input: the floorplan check failed on every case, as it must"

$(addprefix floorplan-check-bad-,$(FLOORPLAN_BAD_CASES)): floorplan-check-bad-%:
	@test -f $(FLOORPLAN_BAD_SOURCE) || { echo "bad input: FAIL, $(FLOORPLAN_BAD_SOURCE) is missing"; exit 1; }
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	@echo "bad input: case $* on a copy of $(FLOORPLAN_BAD_SOURCE)"
	@BAD_SOURCE_DEF=$(FLOORPLAN_BAD_SOURCE) BAD_DEF=$(FLOORPLAN_BAD_DIR)/$*.def \
	  openroad -exit -no_init -no_splash -threads 4 tests/cases/floorplan/$*.tcl > $(FLOORPLAN_BAD_DIR)/$*_edit.log 2>&1; \
	  status=$$?; grep '^bad input' $(FLOORPLAN_BAD_DIR)/$*_edit.log; \
	  test $$status -eq 0 -a -s $(FLOORPLAN_BAD_DIR)/$*.def || { tail -n 5 $(FLOORPLAN_BAD_DIR)/$*_edit.log; exit 1; }
	@if FLOORPLAN_CHECK_DEF=$(FLOORPLAN_BAD_DIR)/$*.def openroad -exit -no_init -no_splash -threads 4 \
	  scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DIR)/$*.log 2>&1; then \
	  echo "bad input: the floorplan check passed case $*, but it must fail"; exit 1; fi
	@grep -E '^(check_floorplan: .* FAILED|[0-9]+ passed)' $(FLOORPLAN_BAD_DIR)/$*.log
	@for item in $($*_fails); do \
	  grep -q "^check_floorplan: $$item FAILED" $(FLOORPLAN_BAD_DIR)/$*.log || \
	    { echo "bad input: $$item passed case $*, but it must fail"; exit 1; }; done
	@echo "bad input: the floorplan check failed case $*, as it must"

# Report the worst paths of the final layout, one mode and corner a session,
# on the parasitics of the grade's sign-off run of that layout and at the
# grade's clock. The open timer cannot read the router's database, so each
# session reads the DEF written with it.
REPORTS_DIR := build/reports$(GRADE_SUFFIX)$(ECO_SUFFIX)
WORST_PATHS_LAYOUT ?= $(FINAL_DEF)
WORST_PATHS_RUN ?= $(SIGNOFF_OUT)
WORST_PATHS_DIR ?= $(REPORTS_DIR)/worst_paths
WORST_PATHS_SESSIONS := func-SS-setup func-FF-hold shift-FF-hold
WORST_PATHS_TOLERANCE_PS := 5
session_part = $(word $(2),$(subst -, ,$(1)))

.PHONY: worst-paths $(addprefix worst-paths-,$(WORST_PATHS_SESSIONS))
worst-paths:
	@$(MAKE) --no-print-directory -j 2 --output-sync=line $(addprefix worst-paths-,$(WORST_PATHS_SESSIONS))
	python3 scripts/worst_paths.py $(WORST_PATHS_DIR) $(WORST_PATHS_RUN) $(WORST_PATHS_TOLERANCE_PS) \
	  $(addprefix $(WORST_PATHS_DIR)/,$(WORST_PATHS_SESSIONS))

$(addprefix worst-paths-,$(WORST_PATHS_SESSIONS)): worst-paths-%:
	@mkdir -p $(WORST_PATHS_DIR)
	@echo "worst paths: session $* of $(GRADE_NAME) with $(GRADE_SDC), log in $(WORST_PATHS_DIR)/$*.log"
	@SDC=$(GRADE_SDC) PATHS_MODE=$(call session_part,$*,1) PATHS_CORNER=$(call session_part,$*,2) PATHS_CHECK=$(call session_part,$*,3) \
	  PATHS_LAYOUT=$(WORST_PATHS_LAYOUT) PATHS_PARASITICS=$(WORST_PATHS_RUN)/parasitics/$(call session_part,$*,2).spef \
	  PATHS_OUT=$(WORST_PATHS_DIR)/$* openroad -exit -no_init -no_splash -threads 4 scripts/worst_paths.tcl \
	  > $(WORST_PATHS_DIR)/$*.log 2>&1; status=$$?; grep '^worst paths' $(WORST_PATHS_DIR)/$*.log; exit $$status

# Split the sign-off run's power into standard cells and macros
POWER_SPLIT_RUN ?= $(SIGNOFF_OUT)

.PHONY: power-split
power-split:
	python3 scripts/power_split.py $(POWER_SPLIT_RUN) signoff/$(DESIGN_TOP)$(GRADE_SUFFIX).limits.toml $(REPORTS_DIR)/power_split.tsv

# Show both reports failing on a run without its parasitics or power column
REPORTS_CASES := $(REPORTS_DIR)/cases

.PHONY: reports-bad
reports-bad:
	rm -rf $(REPORTS_CASES) && mkdir -p $(REPORTS_CASES)/no_spef $(REPORTS_CASES)/no_column/power
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(REPORTS_CASES)/no_spef/report.json
	ln -s $(abspath $(SIGNOFF_OUT))/report.json $(abspath $(SIGNOFF_OUT))/ir $(REPORTS_CASES)/no_column
	ln -s $(abspath $(SIGNOFF_OUT))/power/power.log $(REPORTS_CASES)/no_column/power
	cut -f 1-4,6 $(SIGNOFF_OUT)/power/instances.tsv > $(REPORTS_CASES)/no_column/power/instances.tsv
	@echo "bad input: worst paths on a run without parasitics"
	@if $(MAKE) --no-print-directory worst-paths-func-SS-setup WORST_PATHS_RUN=$(REPORTS_CASES)/no_spef \
	  WORST_PATHS_DIR=$(REPORTS_CASES)/worst_paths > $(REPORTS_CASES)/no_spef.log 2>&1; then exit 1; fi
	@grep '^worst paths' $(REPORTS_CASES)/no_spef.log
	@grep -q 'FAIL, cannot read .*/parasitics/SS.spef' $(REPORTS_CASES)/no_spef.log
	@echo "bad input: power split on instances without their leakage column"
	@if $(MAKE) --no-print-directory power-split POWER_SPLIT_RUN=$(REPORTS_CASES)/no_column \
	  REPORTS_DIR=$(REPORTS_CASES) > $(REPORTS_CASES)/no_column.log 2>&1; then exit 1; fi
	@grep '^power split' $(REPORTS_CASES)/no_column.log
	@grep -q 'FAIL, .*has no column leakage_w' $(REPORTS_CASES)/no_column.log
	@echo "bad input: both reports failed, as they must"

# Draw the placed design without wires, with the macros' halos and names, the
# monitor's routing keep-out and the pin groups
FLOORPLAN_PICTURE_DEF ?= $(FINAL_DEF)
PYTHON_EXE ?= python3
FLOORPLAN_PIN_GROUPS := engine_0=eng0_* engine_1=eng1_* engine_2=eng2_* engine_3=eng3_* filter=flt_* apb=apb_* \
  alert=mon_alert clocks=clk,pclk reset,_test,_scan=rst_n,presetn,test_mode,scan_*

$(FLOW_DIR)/floorplan.png: $(FLOORPLAN_PICTURE_DEF) scripts/floorplan_picture.py $(LAYOUT_LEFS)
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/floorplan_picture.py --def $< $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) --monitor u_monitor \
	  $(foreach group,$(FLOORPLAN_PIN_GROUPS),--pin-group '$(group)') --width 1000 --out $@.new
	@convert $@.new -strip -colors 16 $@
	@rm -f $@.new

# Figures of the integration notes, from the final layout and the grade's
# sign-off run
INTEGRATION_DIR := build/integration$(GRADE_SUFFIX)$(ECO_SUFFIX)
INTEGRATION_CORNERS := SS TT FF
IDLE_POWER_RESULTS ?= $(IDLE_POWER_DIR)
RAIL_DROP_LIMIT_PCT := 3

.PHONY: integration-figures clock-insertion block-power supply-drop
integration-figures: clock-insertion block-power supply-drop

# Stop unless the sign-off run measured the final layout
define signoff_measured
	@test -f $(SIGNOFF_OUT)/layout/final.def -a -f $(FINAL_DEF) || \
	  { echo "$(1): FAIL, $(SIGNOFF_OUT)/layout/final.def or $(FINAL_DEF) is missing"; exit 1; }
	@cmp -s $(SIGNOFF_OUT)/layout/final.def $(FINAL_DEF) || \
	  { echo "$(1): FAIL, the sign-off run in $(SIGNOFF_OUT) measured another layout than $(FINAL_DEF)"; exit 1; }
endef

# Time each corner in a session of its own, with that corner's libraries alone
clock-insertion: $(foreach corner,$(INTEGRATION_CORNERS),$(INTEGRATION_DIR)/clock_insertion_$(corner).txt)
	@grep -hv " sram " $^ | sed 's/^/clock insertion: /' | tee $(INTEGRATION_DIR)/clock_insertion.txt

$(INTEGRATION_DIR)/clock_insertion_%.txt: FORCE
	@mkdir -p $(@D)
	@echo "clock insertion: $* corner, log in $(INTEGRATION_DIR)/clock_insertion_$*.log"
	@SDC=$(GRADE_SDC) INSERTION_CORNER=$* INSERTION_DEF=$(FINAL_DEF) INSERTION_RUN=$(SIGNOFF_OUT) INSERTION_OUT=$@.new \
	  openroad -exit -no_init -no_splash -threads 4 scripts/clock_insertion.tcl > $(INTEGRATION_DIR)/clock_insertion_$*.log 2>&1; \
	  status=$$?; test $$status -eq 0 -a -s $@.new || \
	  { grep "^clock insertion: FAIL" $(INTEGRATION_DIR)/clock_insertion_$*.log || tail -n 5 $(INTEGRATION_DIR)/clock_insertion_$*.log; \
	    rm -f $@.new $@; exit 1; }
	@mv $@.new $@

# Power at full load from the sign-off run, idle from the idle-power check
block-power:
	$(call signoff_measured,block power)
	@mkdir -p $(INTEGRATION_DIR)
	tclsh scripts/block_power.tcl $(SIGNOFF_OUT) $(IDLE_POWER_RESULTS) fakeram_256x128 droop_monitor | \
	  tee $(INTEGRATION_DIR)/block_power.txt

# Static drop on each rail and at the monitor, and the share left for the core
supply-drop:
	$(call signoff_measured,supply drop)
	@mkdir -p $(INTEGRATION_DIR)
	tclsh scripts/supply_drop.tcl $(RAIL_DROP_LIMIT_PCT) $(MONITOR_DROP_LIMIT_PCT) $(SIGNOFF_OUT) u_monitor VDD VSS | \
	  tee $(INTEGRATION_DIR)/supply_drop.txt

# Worst slack of each port group of the views' flat netlist, one corner a
# session, with the budgets of the views check's test top at the grade's clock
PORT_TIMING_CORNERS := SS TT FF

.PHONY: port-timing
port-timing: $(foreach corner,$(PORT_TIMING_CORNERS),$(INTEGRATION_DIR)/port_timing_$(corner).txt)
	@cat $^ | tee $(INTEGRATION_DIR)/port_timing.txt

$(INTEGRATION_DIR)/port_timing_%.txt: $(VIEWS_CHECK_DIR)/timing_%_flat.txt scripts/port_timing.tcl scripts/views_top.sdc \
    constraints/boundary.sdc
	@mkdir -p $(@D)
	@echo "port timing: $* corner of $(GRADE_NAME), clk period $(VIEWS_PERIOD_PS) ps, log in $(INTEGRATION_DIR)/port_timing_$*.log"
	@PORTS_CORNER=$* PORTS_VIEWS=$(VIEWS_DIR) PORTS_FLAT=$< PORTS_PERIOD_PS=$(VIEWS_PERIOD_PS) \
	  openroad -exit -no_init -no_splash -threads 4 scripts/port_timing.tcl > $(INTEGRATION_DIR)/port_timing_$*.log 2>&1; \
	  status=$$?; test $$status -eq 0 && grep -q "^port timing: PASS" $(INTEGRATION_DIR)/port_timing_$*.log || \
	  { grep "^port timing: FAIL" $(INTEGRATION_DIR)/port_timing_$*.log || tail -n 5 $(INTEGRATION_DIR)/port_timing_$*.log; exit 1; }
	@grep "^port timing: $* " $(INTEGRATION_DIR)/port_timing_$*.log > $@

# Setup paths after the tree, before any repair, at SS, to judge a layout
# against the bar for placed timing before routing
# The tree stage belongs to release 1.2's layout, which every ECO starts
# from, so its report does not follow ECO.
TREE_SLACK_PS ?= -40
TREE_PATHS_DIR := build/reports$(GRADE_SUFFIX)

.PHONY: tree-paths
tree-paths: $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(TREE_PATHS_DIR)
	@echo "tree paths: $(FLOW_DIR)/4_cts_tree.odb with $(SDC), log in $(TREE_PATHS_DIR)/tree_paths.log"
	@TREE_DB=$(FLOW_DIR)/4_cts_tree.odb TREE_SLACK_PS=$(TREE_SLACK_PS) \
	  $(PNR) -log $(TREE_PATHS_DIR)/tree_paths.log scripts/tree_paths.tcl > /dev/null; status=$$?; \
	  grep -E '^(tree paths|worst slack)' $(TREE_PATHS_DIR)/tree_paths.log; \
	  test $$status -eq 0 && grep -q '^tree paths: done' $(TREE_PATHS_DIR)/tree_paths.log
