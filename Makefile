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
RELEASED_DEF := $(FLOW_DIR)/7_eco.def
RELEASED_GDS := $(FLOW_DIR)/7_eco.gds
CI_DIR := build/ci
SIGNOFF_CORES := 4

# Build one layout for both speed grades, at the faster grade's period. Each
# path of the core clock then has 139 ps more slack at 800 MHz than at 900.
LAYOUT_SDC := constraints/func_900.sdc

# Speed grades. Both judge that one layout; each has its own sign-off
# configuration, design description, functional constraints and core
# period, and its own folders of sign-off results, checks and views.
# GRADE picks one for the targets that judge a single grade.
GRADES := 800 900
GRADE ?= 800
ifeq ($(GRADE),800)
GRADE_SUFFIX :=
GRADE_PERIOD_NS := 1.25
else ifeq ($(GRADE),900)
GRADE_SUFFIX := _900
GRADE_PERIOD_NS := 1.111
else
$(error GRADE is 800 or 900, not $(GRADE))
endif
GRADE_SDC := constraints/func$(GRADE_SUFFIX).sdc

# Functional ECOs on the released routed database. ECO names a change under
# eco/ that the targets judge: its patched copy of the RTL and bench, its
# resynthesized netlist, its own layout stage on the released database, and
# its sign-off configurations. ECO=none, the default, judges the release.
ECO ?= none
ifeq ($(ECO),none)
ECO_SUFFIX :=
JUDGED_DESIGN_DIR := .
JUDGED_RTL_FILES := $(RTL_FILES)
JUDGED_SYNTH_DIR := $(SYNTH_DIR)
LAYOUT_DIR := $(FLOW_DIR)
FINAL_STAGE := 7_eco
else
ECO_SUFFIX := _$(ECO)
ECO_DIR := build/$(ECO)
JUDGED_DESIGN_DIR := $(ECO_DIR)
JUDGED_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/src/rtl/%,$(RTL_FILES))
JUDGED_SYNTH_DIR := $(ECO_DIR)/synth
LAYOUT_DIR := $(ECO_DIR)/flow
FINAL_STAGE := $(ECO)
endif
JUDGED_SYNTH_NETLIST := $(JUDGED_SYNTH_DIR)/$(DESIGN_TOP).v
FINAL_ODB := $(LAYOUT_DIR)/$(FINAL_STAGE).odb
FINAL_DEF := $(LAYOUT_DIR)/$(FINAL_STAGE).def
FINAL_GDS := $(LAYOUT_DIR)/$(FINAL_STAGE).gds
FINAL_NETLIST := $(LAYOUT_DIR)/$(FINAL_STAGE).v

# Name the sign-off configuration, design description and result folder of
# the grade and change that the targets judge
GRADE_NAME := $(DESIGN_TOP)$(GRADE_SUFFIX)$(ECO_SUFFIX)
GRADE_DESIGN := $(JUDGED_DESIGN_DIR)/design$(GRADE_SUFFIX).json
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_OUT := build/signoff/$(GRADE_NAME)

include $(sort $(wildcard tools/*.mk)) eco/eco.mk
-include tb/bench.mk model/model.mk

# Check the lock, the design description and the bench for each grade at its
# own clock, and the mutants and coverage at the first grade
.PHONY: ci ci-bench ci-early ci-bench-grade ci-early-grade
CI_BENCH_CHECKS = lock,design,bench$(if $(filter $(firstword $(GRADES)),$(GRADE)),$(comma)mutants$(comma)coverage)
comma := ,

ci-bench: $(foreach grade,$(GRADES),ci-bench-$(grade))

ci-bench-%: $(if $(filter none,$(ECO)),,$(ECO_DIR)/src/applied)
	$(MAKE) --no-print-directory ci-bench-grade GRADE=$*

ci-bench-grade: $(if $(filter none,$(ECO)),,$(ECO_DIR)/src/applied)
	@echo "ci: sign-off checks $(CI_BENCH_CHECKS) of $(GRADE_NAME)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci$(GRADE_SUFFIX)$(ECO_SUFFIX)

# Hold the placed design's constraints to the specification in every mode,
# the one placement against each grade's configuration
ci-early: $(PLACED_DEF)
	@for grade in $(GRADES); do $(MAKE) --no-print-directory ci-early-grade GRADE=$$grade || exit 1; done

ci-early-grade:
	@echo "ci: early sign-off run of $(GRADE_NAME) on $(PLACED_DEF)"
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(CI_DIR)/early$(GRADE_SUFFIX)

# Run every landing check: the bench of each grade beside the layout, which
# is built through global placement, then the proof of the placed netlist,
# the early runs and the floorplan check of the placement
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=line ci-bench $(PLACED_DEF)
	$(MAKE) --no-print-directory -j 4 --output-sync=line equiv-placed ci-early floorplan-check
	@echo "ci: all checks passed"

# Rebuild to GDS and run the whole sign-off of each grade, then each grade's
# own checks on its results and the floorplan check, also when sign-off
# fails. Any of them failing fails the target. SIGNOFF_ARGS passes more
# options, such as --record; signoff-grade runs one grade.
# The sign-off runs go one after the other, because two side by side need
# more than the 47 GB of the build machine. Each grade's checks run beside
# the next grade's sign-off.
.PHONY: signoff signoff-grade
SIGNOFF_ARGS ?=
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_EQUIV := $(if $(filter none,$(ECO)),,equiv)
signoff: $(JUDGED_SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) checks-models
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 2 --output-sync=line $(addprefix signoff-checks-,$(GRADES))
	$(MAKE) --no-print-directory floorplan-check; echo $$? > $(SIGNOFF_STATUS)/floorplan
	$(if $(SIGNOFF_EQUIV),$(MAKE) --no-print-directory eco-equiv; echo $$? > $(SIGNOFF_STATUS)/equiv)
	@failed=""; for step in $(foreach grade,$(GRADES),run-$(grade) checks-$(grade)) floorplan $(SIGNOFF_EQUIV); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every grade's sign-off run and checks, and the floorplan check, passed for $(if $(filter none,$(ECO)),the release,the $(ECO) ECO)"

# Run each grade's sign-off after the one before, keeping its exit status
signoff-run-900: signoff-run-800

signoff-run-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-grade-run; echo $$? > $(SIGNOFF_STATUS)/run-$*

signoff-checks-%: signoff-run-%
	$(MAKE) --no-print-directory GRADE=$* checks; echo $$? > $(SIGNOFF_STATUS)/checks-$*

.PHONY: signoff-grade-run
signoff-grade-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-grade: $(JUDGED_SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=$$?; \
	  $(MAKE) --no-print-directory checks GRADE=$(GRADE) || status=1; \
	  exit $$status

.PHONY: FORCE
FORCE:
