# Layout stages on laypnr

FLOW_DIR ?= build/flow
NETLIST ?= build/synth/collector.v
SDC ?= $(LAYOUT_SDC)
MONITOR_LEF ?= views/droop_monitor.lef
MONITOR_LIB ?= views/droop_monitor_ss.lib
export FLOW_DIR NETLIST SDC MONITOR_LEF MONITOR_LIB

# Pin the thread count, so that runs repeat
FLOW_THREADS := 8
PNR := laypnr -exit -no_splash -threads $(FLOW_THREADS)

# Bound the clock tree's skew, which laypnr's tree builder would otherwise
# spend on timing, and keep each unit clock gate whole
CTS_ARGS := -max_skew 30 -no_gate_clones

# Repair the nets of ports under case analysis too. laypnr leaves them alone
# by default, and the scan enable tree then breaks the slew limit at SS.
REPAIR_DESIGN_ARGS := -case_ports
export CTS_ARGS REPAIR_DESIGN_ARGS

# Platform files for the GDS merge
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MONITOR_LEF)
GDS_BLACK_BOXES := fakeram_256x128 droop_monitor

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/constraints.tcl $(wildcard constraints/*.sdc) \
  $(SDC) $(MONITOR_LEF) $(wildcard views/droop_monitor_*.lib)
KEY_2_floorplan := $(FLOW_COMMON) $(NETLIST) flow/2_floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pins.tcl flow/pdn.tcl
KEY_3_place := $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.odb flow/3_place.tcl flow/scan_stitch.tcl \
  flow/port_buffers.tcl flow/pin_place.tcl flow/spare_cells.tcl flow/early_gates_place.tcl
KEY_4_cts := $(FLOW_COMMON) $(FLOW_DIR)/3_place.odb flow/4_cts.tcl flow/scan_reorder.tcl flow/clock_balance.tcl \
  flow/clock_root.tcl flow/clock_early.tcl flow/pin_place.tcl
KEY_5_route := $(FLOW_COMMON) $(FLOW_DIR)/4_cts.odb flow/5_route.tcl
KEY_6_final := $(FLOW_COMMON) $(FLOW_DIR)/5_route.odb flow/6_final.tcl
KEY_7_eco := $(FLOW_COMMON) $(FLOW_DIR)/6_final.odb flow/7_eco.tcl

.PHONY: floorplan place cts route final eco layout flow-force
flow-force:
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.gds
eco: $(FLOW_DIR)/7_eco.gds
layout: eco

# Keep one checksum file a stage and rewrite it only when the content of an
# input or the command line changes. The stage depends on that file alone, so
# a stage is redone when its inputs change, not when their dates do.
$(FLOW_DIR)/%.key: flow-force
	@mkdir -p $(FLOW_DIR)/logs
	@sha256sum $(sort $(KEY_$*)) > $@.new
	@echo "$(PNR) $(CTS_ARGS) $(REPAIR_DESIGN_ARGS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(FLOW_DIR)/2_floorplan.key: $(NETLIST)
$(FLOW_DIR)/3_place.key: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/4_cts.key: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/5_route.key: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/6_final.key: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/7_eco.key: $(FLOW_DIR)/6_final.odb

# Run a stage, keep its log, and show its summary lines or the end of the log
define run_stage
	@echo "flow: running $(1)"
	@$(PNR) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null || \
	  { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }
	@grep -E '^(constraints|scan swap|floorplan|macros|pins|scan stitch|place|clock tree|route|final|eco|views|worst slack|tns|Design area)|GPL-1019|PSM-0040|CTS-0901|GRT-0096|DRT-0199|RSZ-0032' \
	  $(FLOW_DIR)/logs/$(1).log
endef

$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def &: $(FLOW_DIR)/2_floorplan.key
	$(call run_stage,2_floorplan)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.key
	$(call run_stage,3_place)

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.key
	$(call run_stage,4_cts)

$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def &: $(FLOW_DIR)/5_route.key
	$(call run_stage,5_route)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def &: $(FLOW_DIR)/6_final.key
	$(call run_stage,6_final)

$(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.v &: $(FLOW_DIR)/7_eco.key
	$(call run_stage,7_eco)

# Stream a routed DEF to GDS with KLayout, the cells' own layouts in place of
# their abstracts. The LEF files are passed by absolute path, because the
# technology file would look for them beside the DEF and drop the vias.
define stream_gds
	@echo "flow: streaming $@"
	@klayout -zz -r flow/merge_gds.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$< -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd cells="$(CELL_GDS)" -rd black_boxes="$(GDS_BLACK_BOXES)" \
	  > $(@D)/logs/$*_gds.log 2>&1 || { tail -n 20 $(@D)/logs/$*_gds.log; rm -f $@; exit 1; }
	@grep -E '^merge' $(@D)/logs/$*_gds.log
endef

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def flow/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(LAYOUT_LEFS)
	$(stream_gds)

# Functional ECO: a stage of its own that reads the released routed database
# and writes the ECO's database, DEF, netlist and GDS in the ECO's folder
ifneq ($(ECO),none)
ECO_KEY := $(LAYOUT_DIR)/$(ECO).key

$(ECO_KEY): flow-force $(FLOW_DIR)/7_eco.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	@sha256sum $(sort $(FLOW_COMMON) $(FLOW_DIR)/7_eco.odb flow/eco_$(ECO).tcl) > $@.new
	@echo "$(PNR)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of the $(ECO) ECO changed"; fi

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(ECO_KEY)
	@echo "flow: running the $(ECO) ECO on $(FLOW_DIR)/7_eco.odb"
	@ECO_START_DB=$(FLOW_DIR)/7_eco.odb ECO_OUT_DIR=$(LAYOUT_DIR) \
	  $(PNR) -log $(LAYOUT_DIR)/logs/$(ECO).log flow/eco_$(ECO).tcl > /dev/null || \
	  { tail -n 30 $(LAYOUT_DIR)/logs/$(ECO).log; echo "flow: the $(ECO) ECO failed, see $(LAYOUT_DIR)/logs/$(ECO).log"; exit 1; }
	@grep -E '^(eco|worst slack|tns|Design area)|DRT-0199' $(LAYOUT_DIR)/logs/$(ECO).log

$(LAYOUT_DIR)/%.gds: $(LAYOUT_DIR)/%.def flow/merge_gds.py $(KLAYOUT_TECH) $(CELL_GDS) $(LAYOUT_LEFS)
	$(stream_gds)

.PHONY: eco-layout
eco-layout: $(FINAL_GDS)
endif

# Views of the block for the next level: the abstract, the netlist and the
# constraints from one session, and each corner's timing model from a
# session of its own on the parasitics that flow/views.mk extracts. They are
# written from the final database of the judged change, in a folder for each
# speed grade beside that database.
VIEWS_DIR := $(LAYOUT_DIR)/views$(GRADE_SUFFIX)
VIEW_CORNERS := SS TT FF
VIEW_INPUTS := $(FINAL_ODB) $(FLOW_COMMON)
VIEW_LOGS := $(LAYOUT_DIR)/logs

VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

# Write the views with four threads, since they are no stage of the layout
# and their sessions run beside the checks
# The grade's functional constraints reach the sessions through SDC in their
# environment alone. SDC on make's command line would change the key of
# every layout stage.
VIEW_PNR := SDC=$(GRADE_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FINAL_ODB) laypnr -exit -no_splash -threads 4

.PHONY: block-gds block-lef block-liberty block-netlist block-spef block-sdc block-views
block-gds: $(VIEWS_DIR)/$(DESIGN_TOP).gds
block-lef: $(VIEWS_DIR)/$(DESIGN_TOP).lef
block-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)
block-netlist: $(VIEWS_DIR)/$(DESIGN_TOP).v
block-spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
block-sdc: $(VIEW_SDCS)
block-views: block-gds block-lef block-liberty block-netlist block-spef block-sdc

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract, the netlist and each mode's constraints in one session,
# and drop the single constraints file that earlier flows wrote
$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEW_SDCS) &: $(VIEW_INPUTS) flow/8_abstract.tcl
	@echo "flow: running 8_abstract on $(FINAL_ODB) for $(GRADE_NAME) with $(GRADE_SDC)"
	@mkdir -p $(VIEW_LOGS)
	@rm -f $(VIEWS_DIR)/$(DESIGN_TOP).sdc
	@$(VIEW_PNR) -log $(VIEW_LOGS)/8_abstract$(GRADE_SUFFIX).log flow/8_abstract.tcl > /dev/null || \
	  { tail -n 30 $(VIEW_LOGS)/8_abstract$(GRADE_SUFFIX).log; \
	    echo "flow: 8_abstract failed, see $(VIEW_LOGS)/8_abstract$(GRADE_SUFFIX).log"; exit 1; }
	@grep -E '^(constraints|views)' $(VIEW_LOGS)/8_abstract$(GRADE_SUFFIX).log

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef flow/8_timing_view.tcl
	@echo "flow: running 8_timing_view at $* on $(FINAL_ODB) for $(GRADE_NAME) with $(GRADE_SDC)"
	@mkdir -p $(VIEW_LOGS)
	@VIEW_CORNER=$* $(VIEW_PNR) -log $(VIEW_LOGS)/8_timing_view_$*$(GRADE_SUFFIX).log flow/8_timing_view.tcl > /dev/null || \
	  { tail -n 30 $(VIEW_LOGS)/8_timing_view_$*$(GRADE_SUFFIX).log; echo "flow: 8_timing_view failed at $*"; exit 1; }
	@grep -E '^(views|worst slack)' $(VIEW_LOGS)/8_timing_view_$*$(GRADE_SUFFIX).log

include flow/views.mk flow/reports.mk

# Hold cells of the final layout by endpoint class, stage and name, and the
# endpoints under the margin after the tree, before repair
# One breakdown serves both grades. It reads the stages' databases under the
# layout's constraints, and no hold check depends on the core period.
HOLD_DIR := $(FLOW_DIR)/hold
HOLD_PNR := laypnr -exit -no_splash -threads 4

# Run one step of the breakdown: $(1) step, $(2) database, $(3) output file
# without its extension. Further settings come before the call.
define hold_step
HOLD_STEP=$(1) HOLD_DB=$(2) HOLD_OUT=$(3).tsv $(HOLD_PNR) -log $(3).log scripts/hold_breakdown.tcl > /dev/null || \
	  { tail -n 20 $(3).log; echo "hold breakdown: the $(1) step failed on $(2), see $(3).log"; exit 1; }
	@grep '^hold breakdown' $(3).log
endef

# Print the tables, and fail where the summary fails: $(1) output folder
define hold_tables
@python3 scripts/hold_summary.py $(1)/endpoints.tsv $(1)/cells.tsv > $(1)/summary.txt || \
	  { cat $(1)/summary.txt; exit 1; }
	@cat $(1)/summary.txt
endef

.PHONY: hold-breakdown
hold-breakdown: $(FLOW_DIR)/7_eco.odb
	@mkdir -p $(HOLD_DIR)
	@for stage in 3_place 4_cts 5_route 7_eco; do \
	  awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" {print $$2}' \
	    $(FLOW_DIR)/$$stage.def > $(HOLD_DIR)/$$stage.cells; \
	  test -s $(HOLD_DIR)/$$stage.cells || { echo "hold breakdown: no cells in $(FLOW_DIR)/$$stage.def"; exit 1; }; done
	@echo "hold breakdown: endpoints after the tree"
	@$(call hold_step,endpoints,$(FLOW_DIR)/4_cts_tree.odb,$(HOLD_DIR)/endpoints)
	@echo "hold breakdown: buffers and delay cells of the final layout"
	@HOLD_SPEF=$(FLOW_DIR)/7_eco.spef HOLD_STAGES="place $(HOLD_DIR)/3_place.cells cts $(HOLD_DIR)/4_cts.cells \
	  route $(HOLD_DIR)/5_route.cells eco $(HOLD_DIR)/7_eco.cells" \
	  $(call hold_step,cells,$(FLOW_DIR)/7_eco.odb,$(HOLD_DIR)/cells)
	$(call hold_tables,$(HOLD_DIR))

# Judge a clock tree trial in a few minutes: the endpoints under the margin
# of its tree before repair, and the hold cells of its repaired tree stage on
# estimated wires. TRIAL_DIR holds the trial's 4_cts_tree.odb and 4_cts.odb.
HOLD_TRIAL_DIR = $(TRIAL_DIR)/hold_trial

.PHONY: hold-trial
hold-trial:
	@test -n "$(TRIAL_DIR)" || { echo "hold trial: give TRIAL_DIR, a folder with 4_cts_tree.odb and 4_cts.odb"; exit 1; }
	@for database in 4_cts_tree 4_cts; do test -f $(TRIAL_DIR)/$$database.odb || \
	  { echo "hold trial: $(TRIAL_DIR)/$$database.odb is missing"; exit 1; }; done
	@mkdir -p $(HOLD_TRIAL_DIR)
	@echo "hold trial: endpoints of $(TRIAL_DIR)/4_cts_tree.odb"
	@$(call hold_step,endpoints,$(TRIAL_DIR)/4_cts_tree.odb,$(HOLD_TRIAL_DIR)/endpoints)
	@echo "hold trial: buffers and delay cells of $(TRIAL_DIR)/4_cts.odb"
	@$(call hold_step,cells,$(TRIAL_DIR)/4_cts.odb,$(HOLD_TRIAL_DIR)/cells)
	$(call hold_tables,$(HOLD_TRIAL_DIR))
