# Collector build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

# Name the design and its views
FLOW_HOME ?= /opt/orfs/flow
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_SLOW_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib views/droop_monitor_ss.lib

# Name the products of each stage
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOW_DIR ?= build/flow
PLACED_NETLIST := $(FLOW_DIR)/3_place.v
PLACED_DEF := $(FLOW_DIR)/3_place.def
FINAL_DEF := $(FLOW_DIR)/7_eco.def
FINAL_GDS := $(FLOW_DIR)/7_eco.gds
CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
SIGNOFF_CORES := 4

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk model/model.mk

# Check the lock, the design description, the bench, its mutants and coverage on the RTL
.PHONY: ci ci-bench ci-early
ci-bench:
	@echo "ci: sign-off checks of the lock, design, bench, mutants and coverage"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci

# Hold the placed design's constraints to the specification in every mode
ci-early: $(PLACED_DEF)
	@echo "ci: early sign-off run on $(PLACED_DEF)"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(CI_DIR)/early

# Run every landing check, from the RTL through global placement
# The bench runs beside synthesis and placement, and the three checks of the
# placed design run side by side, each within its own four threads.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-bench place
	$(MAKE) --no-print-directory -j 3 --output-sync=line equiv-placed ci-early floorplan-check
	@echo "ci: all checks passed"

# Rebuild to GDS and run the whole sign-off, then the project's own checks on
# its results and the floorplan check, also when sign-off fails. Either
# failing fails the target. SIGNOFF_ARGS passes more options, such as --record.
.PHONY: signoff
SIGNOFF_ARGS ?=
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) --no-print-directory checks floorplan-check || status=1; \
	  exit $$status

.PHONY: FORCE
FORCE:
