# Parasitics and checks of the hand-off views

VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_PERIOD_PS := $(shell python3 -c 'print(round($(GRADE_PERIOD_NS) * 1000))')
VIEWS_CHECKS := views-lef views-timing views-netlist views-sdc views-spef views-extraction views-monitor
VIEWS_TIMING_TOLERANCE_PS := 3
VIEWS_OPENROAD := openroad -exit -no_splash -threads 4
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_TOP).v
VIEWS_SDC_MODES := $(foreach mode,$(VIEW_MODES),$(mode) $(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)
VIEWS_MONITOR_CORNERS := ss tt ff

# Extract the views' parasitics from the final DEF in OpenROAD, with the
# platform's rules and via resistances, as sign-off extracts, once for every
# corner. The router's own extraction, which the layout stages use, splits
# and values the wires differently.
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
VIEWS_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl

$(VIEW_SPEFS) &: $(FINAL_DEF) scripts/views_parasitics.tcl flow/settings.tcl $(VIEWS_RC)
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	@echo "flow: extracting the views' parasitics from $(FINAL_DEF)"
	@VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEW_CORNERS)" VIEWS_RC=$(VIEWS_RC) \
	  $(VIEWS_OPENROAD) -no_init scripts/views_parasitics.tcl > $(VIEW_LOGS)/8_parasitics$(GRADE_SUFFIX).log 2>&1 || \
	  { grep "^views parasitics" $(VIEW_LOGS)/8_parasitics$(GRADE_SUFFIX).log; tail -n 10 $(VIEW_LOGS)/8_parasitics$(GRADE_SUFFIX).log; \
	    rm -f $(VIEW_SPEFS); exit 1; }
	@grep "^views parasitics" $(VIEW_LOGS)/8_parasitics$(GRADE_SUFFIX).log

# Run one check script in OpenROAD, show its lines and fail unless it passed
# $(1) script, $(2) log, $(3) prefix of its lines, $(4) environment
define views_run
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(4) VIEWS_PERIOD_PS=$(VIEWS_PERIOD_PS) $(VIEWS_OPENROAD) $(1) > $(2) 2>&1; status=$$?; \
	  grep "^$(3)" $(2); \
	  test $$status -eq 0 && grep -q "^$(3) PASS" $(2) || \
	  { grep -q "^$(3) \(FAIL\|cannot\)" $(2) || tail -5 $(2); echo "$(3) FAIL, see $(2)"; exit 1; }
endef

# Run every check, also after one fails, and count them
# Each check runs in a make call of its own, which takes no -o from this one,
# so the layout and the synthesized netlists are held there as they are. The
# checks judge the views that block-views wrote and never start a layout
# stage or a synthesis.
VIEWS_HELD := $(sort $(foreach stage,$(FLOW_DIR)/7_eco $(LAYOUT_DIR)/$(FINAL_STAGE),$(addprefix $(stage),.odb .def .gds .v)) \
  $(SYNTH_NETLIST) $(JUDGED_SYNTH_NETLIST))
VIEWS_HOLD := $(addprefix -o ,$(VIEWS_HELD))

.PHONY: views-check $(VIEWS_CHECKS)
views-check: block-views
	@echo "views check: $(GRADE_NAME), clk period $(VIEWS_PERIOD_PS) ps, $(GRADE_SDC), views of $(FINAL_ODB) in $(VIEWS_DIR)"
	@failed=""; for check in $(VIEWS_CHECKS); do \
	  echo "views check: $$check"; \
	  $(MAKE) --no-print-directory $(VIEWS_HOLD) $$check || failed="$$failed $$check"; \
	done; \
	echo "views check: $(GRADE_NAME), $$(( $(words $(VIEWS_CHECKS)) - $$(echo $$failed | wc -w) )) of $(words $(VIEWS_CHECKS)) checks passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"

# Abstract against the die, the pin plan and the router's pin access
views-lef: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_NETLIST) $(FINAL_DEF)
	$(call views_run,scripts/views_lef.tcl,$(VIEWS_CHECK_DIR)/lef.log,views lef:,\
	  VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef VIEWS_DEF=$(FINAL_DEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_WORK=$(VIEWS_CHECK_DIR))

# Each corner's model in a top of its own against flat timing of the same
# corner, both at the grade's clock
VIEWS_TIMING_INPUTS := scripts/views_timing.tcl flow/settings.tcl $(GRADE_SDC) constraints/func_common.sdc \
  constraints/boundary.sdc
VIEWS_TIMING_ENV := SDC=$(GRADE_SDC) VIEWS_PERIOD_PS=$(VIEWS_PERIOD_PS)

$(VIEWS_CHECK_DIR)/timing_%_flat.txt: $(VIEWS_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef $(VIEWS_TIMING_INPUTS)
	@mkdir -p $(@D)
	@echo "views timing: flat timing at $*"
	@$(VIEWS_TIMING_ENV) VIEWS_SIDE=flat VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(@:.txt=.log) 2>&1 || \
	  { grep "^views timing" $(@:.txt=.log); tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@grep "^views timing: .*mean arrival" $(@:.txt=.log)

$(VIEWS_CHECK_DIR)/timing_%_model.txt: $(VIEWS_CHECK_DIR)/timing_%_flat.txt $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib \
    $(VIEWS_DIR)/$(DESIGN_TOP).lef scripts/views_top.sdc $(VIEWS_TIMING_INPUTS)
	@echo "views timing: model at $*"
	@$(VIEWS_TIMING_ENV) VIEWS_SIDE=model VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_FLAT=$< VIEWS_OUT=$@ \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(@:.txt=.log) 2>&1 || \
	  { grep "^views timing" $(@:.txt=.log); tail -5 $(@:.txt=.log); rm -f $@; exit 1; }

# Keep the figures of each side, which the bad-input run reuses
.PRECIOUS: $(VIEWS_CHECK_DIR)/timing_%_flat.txt $(VIEWS_CHECK_DIR)/timing_%_model.txt

views-timing:
	@$(MAKE) --no-print-directory $(VIEWS_HOLD) -j 2 $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/timing_$(corner)_model.txt)
	@tclsh scripts/views_timing_compare.tcl $(VIEWS_TIMING_TOLERANCE_PS) $(VIEWS_CHECK_DIR) $(VIEW_CORNERS)

# Netlist against the RTL, by the equivalence checker
views-netlist: equiv-views

# Constraints of both modes read back onto the netlist at every corner
views-sdc: $(VIEWS_NETLIST) $(VIEW_SDCS)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory views-sdc-corner VIEWS_SDC_CORNER=$$corner || status=1; \
	done; exit $$status

.PHONY: views-sdc-corner
views-sdc-corner:
	$(call views_run,scripts/views_sdc.tcl,$(VIEWS_CHECK_DIR)/sdc_$(VIEWS_SDC_CORNER).log,views sdc:,\
	  VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_MODES="$(VIEWS_SDC_MODES)")

# Parasitics of every corner read onto the netlist
views-spef: $(VIEWS_NETLIST) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory views-spef-corner VIEWS_SPEF_CORNER=$$corner \
	    VIEWS_SPEF_FILE=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef || status=1; \
	done; exit $$status

.PHONY: views-spef-corner
views-spef-corner:
	$(call views_run,scripts/views_spef.tcl,$(VIEWS_CHECK_DIR)/spef_$(VIEWS_SPEF_CORNER).log,views spef:,\
	  VIEWS_CORNER=$(VIEWS_SPEF_CORNER) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF_FILE))

# Parasitics of every corner against those of a sign-off run on the same
# layout, which names the run's folder (its --out). The nets must be the same
# and the total capacitance and resistance within 0.1%. Both sides run one
# extractor with one set of rules and agree to the digit, so a difference is
# a setting: via resistances left at 0 lower the resistance by 37%, and the
# router's extraction raises the capacitance by 7%.
VIEWS_SIGNOFF_RUN ?= $(SIGNOFF_OUT)
VIEWS_EXTRACTION_TOLERANCE_PCT := 0.1

views-extraction: $(VIEW_SPEFS)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@test -r $(VIEWS_SIGNOFF_RUN)/layout/final.def || \
	  { echo "views extraction: FAIL, cannot read $(VIEWS_SIGNOFF_RUN)/layout/final.def, the layout of a sign-off run"; exit 1; }
	@cmp -s $(VIEWS_SIGNOFF_RUN)/layout/final.def $(FINAL_DEF) || \
	  { echo "views extraction: FAIL, the sign-off run in $(VIEWS_SIGNOFF_RUN) measured another layout than $(FINAL_DEF)"; exit 1; }
	@echo "views extraction: $(VIEWS_DIR) against $(VIEWS_SIGNOFF_RUN)/parasitics at $(VIEW_CORNERS)"
	@runs=""; for corner in $(VIEW_CORNERS); do \
	  tclsh scripts/views_extraction.tcl $$corner $(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    $(VIEWS_SIGNOFF_RUN)/parasitics/$$corner.spef $(VIEWS_EXTRACTION_TOLERANCE_PCT) \
	    > $(VIEWS_CHECK_DIR)/extraction_$$corner.log 2>&1 & runs="$$runs $$!"; \
	done; \
	status=0; for run in $$runs; do wait $$run || status=1; done; \
	for corner in $(VIEW_CORNERS); do \
	  grep "^views extraction" $(VIEWS_CHECK_DIR)/extraction_$$corner.log; \
	  grep -q "^views extraction: PASS at $$corner" $(VIEWS_CHECK_DIR)/extraction_$$corner.log || status=1; \
	done; \
	test $$status -eq 0 || { echo "views extraction: FAIL, see $(VIEWS_CHECK_DIR)/extraction_*.log"; exit 1; }

# Monitor views of every corner against the power team's figures
views-monitor:
	@status=0; for corner in $(VIEWS_MONITOR_CORNERS); do \
	  $(MAKE) --no-print-directory views-monitor-corner VIEWS_MONITOR_FILE=views/droop_monitor_$$corner.lib || status=1; \
	done; exit $$status

.PHONY: views-monitor-corner
views-monitor-corner:
	$(call views_run,scripts/views_monitor.tcl,$(VIEWS_CHECK_DIR)/monitor_$(notdir $(basename $(VIEWS_MONITOR_FILE))).log,views monitor:,\
	  VIEWS_MONITOR_LEF=$(MONITOR_LEF) VIEWS_MONITOR_LIB=$(VIEWS_MONITOR_FILE) \
	  VIEWS_OUT=$(VIEWS_CHECK_DIR)/monitor_top_$(notdir $(basename $(VIEWS_MONITOR_FILE))).v)

# Show each views check failing on its bad input
# The inputs are edits of the current views by the scripts in tests/cases/views,
# except for the constraints, which are a file of their own there.
VIEWS_BAD_DIR := $(CHECKS_DIR)/views_bad
VIEWS_CASES := tests/cases/views

# Run a check on a bad input and pass only when it fails
# $(1) name of the case, $(2) command, $(3) log, $(4) prefix of its lines
define views_expect_failure
	@echo "bad input: $(1)"
	@if $(2) > $(3) 2>&1; then grep "^$(4)" $(3); echo "bad input: $(1) passed, but it must fail"; exit 1; \
	  else grep "^$(4).*\(FAIL\|cannot\|beyond\|drives loads\|WARNING\|ERROR\)" $(3); echo "bad input: $(1) failed, as it must"; fi
endef

.PHONY: views-check-bad views-lef-bad views-timing-bad views-explained-bad views-sdc-bad views-spef-bad views-monitor-bad \
  views-parasitics-bad views-extraction-bad
views-check-bad: views-lef-bad views-timing-bad views-explained-bad views-netlist-bad views-sdc-bad views-spef-bad \
  views-parasitics-bad views-extraction-bad views-monitor-bad
	@echo "bad input: every views check failed on its bad input"

views-lef-bad: $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_NETLIST) $(FINAL_DEF)
	@mkdir -p $(VIEWS_BAD_DIR)
	@tclsh $(VIEWS_CASES)/lef_pin_moved.tcl $< $(VIEWS_BAD_DIR)/pin_moved.lef
	$(call views_expect_failure,abstract with a pin moved,VIEWS_LEF=$(VIEWS_BAD_DIR)/pin_moved.lef \
	  VIEWS_DEF=$(FINAL_DEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_WORK=$(VIEWS_BAD_DIR) \
	  $(VIEWS_OPENROAD) scripts/views_lef.tcl,$(VIEWS_BAD_DIR)/lef.log,views lef:)

# Time the changed SS model against the flat figures of the current views
views-timing-bad: $(VIEWS_CHECK_DIR)/timing_SS_flat.txt $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib
	@mkdir -p $(VIEWS_BAD_DIR)/timing $(VIEWS_BAD_DIR)/views
	@for view in $(DESIGN_TOP).v $(DESIGN_TOP).lef $(DESIGN_TOP)_SS.spef; do \
	  ln -sf $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD_DIR)/views/$$view; done
	@tclsh $(VIEWS_CASES)/lib_setup_raised.tcl $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib $(VIEWS_BAD_DIR)/views/$(DESIGN_TOP)_SS.lib
	@cp $< $(VIEWS_BAD_DIR)/timing/timing_SS_flat.txt
	@$(VIEWS_TIMING_ENV) VIEWS_SIDE=model VIEWS_CORNER=SS VIEWS_DIR=$(VIEWS_BAD_DIR)/views VIEWS_FLAT=$< \
	  VIEWS_OUT=$(VIEWS_BAD_DIR)/timing/timing_SS_model.txt \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(VIEWS_BAD_DIR)/timing/timing_SS_model.log 2>&1
	$(call views_expect_failure,timing model with a setup figure raised,\
	  tclsh scripts/views_timing_compare.tcl $(VIEWS_TIMING_TOLERANCE_PS) $(VIEWS_BAD_DIR)/timing SS,\
	  $(VIEWS_BAD_DIR)/timing/compare.log,views timing:)

# Compare the current SS figures with one more explanation entry, for a port
# whose model agrees with flat timing
VIEWS_UNUSED_ENTRY := flt_ready {setup pessimistic {An entry for a port whose model agrees with flat timing.}}

views-explained-bad: $(VIEWS_CHECK_DIR)/timing_SS_flat.txt $(VIEWS_CHECK_DIR)/timing_SS_model.txt
	@mkdir -p $(VIEWS_BAD_DIR)/explained
	@cp $^ $(VIEWS_BAD_DIR)/explained/
	$(call views_expect_failure,an explanation entry that explains nothing,\
	  VIEWS_TIMING_MORE_EXPLAINED='$(VIEWS_UNUSED_ENTRY)' \
	  tclsh scripts/views_timing_compare.tcl $(VIEWS_TIMING_TOLERANCE_PS) $(VIEWS_BAD_DIR)/explained SS,\
	  $(VIEWS_BAD_DIR)/explained/compare.log,views timing:)
	@grep -q "^views timing: FAIL, the entry for flt_ready explains no difference" $(VIEWS_BAD_DIR)/explained/compare.log || \
	  { echo "bad input: the compare failed for another cause than the unused entry"; exit 1; }

views-netlist-bad: equiv-views-bad

views-sdc-bad: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_BAD_DIR)
	$(call views_expect_failure,constraints naming unknown objects,VIEWS_CORNER=SS VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_PERIOD_PS=$(VIEWS_PERIOD_PS) \
	  VIEWS_MODES="func $(VIEWS_CASES)/sdc_unknown.sdc" $(VIEWS_OPENROAD) scripts/views_sdc.tcl,$(VIEWS_BAD_DIR)/sdc.log,views sdc:)

views-spef-bad: $(VIEWS_NETLIST) $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef
	@mkdir -p $(VIEWS_BAD_DIR)
	@tclsh $(VIEWS_CASES)/spef_net_dropped.tcl $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef $(VIEWS_BAD_DIR)/$(DESIGN_TOP)_SS.spef
	$(call views_expect_failure,parasitics with a net left out,VIEWS_CORNER=SS VIEWS_NETLIST=$(VIEWS_NETLIST) \
	  VIEWS_SPEF=$(VIEWS_BAD_DIR)/$(DESIGN_TOP)_SS.spef $(VIEWS_OPENROAD) scripts/views_spef.tcl,$(VIEWS_BAD_DIR)/spef.log,views spef:)
	@rm -f $(VIEWS_BAD_DIR)/$(DESIGN_TOP)_SS.spef

# Extract with via resistances that leave out a layer which signal wires cross
VIEWS_EXTRACTION_BAD := $(VIEWS_BAD_DIR)/extraction

views-parasitics-bad: $(FINAL_DEF)
	@mkdir -p $(VIEWS_EXTRACTION_BAD)
	@tclsh $(VIEWS_CASES)/rc_via_dropped.tcl $(VIEWS_RC) $(VIEWS_EXTRACTION_BAD)/setRC.tcl
	$(call views_expect_failure,via resistances without V6,VIEWS_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS_EXTRACTION_BAD) \
	  VIEWS_CORNERS=SS VIEWS_RC=$(VIEWS_EXTRACTION_BAD)/setRC.tcl $(VIEWS_OPENROAD) -no_init scripts/views_parasitics.tcl,\
	  $(VIEWS_EXTRACTION_BAD)/parasitics.log,views parasitics:)
	@grep -q "^views parasitics: FAIL, signal wires cross V6," $(VIEWS_EXTRACTION_BAD)/parasitics.log || \
	  { echo "bad input: the extraction failed for another cause than the missing V6"; exit 1; }

# Compare edits of the SS parasitics with sign-off's, then the current ones
# with a sign-off SPEF that is missing and with a run of another layout.
# Each case must fail for its own cause.
VIEWS_SIGNOFF_SPEF := $(VIEWS_SIGNOFF_RUN)/parasitics/SS.spef

# $(1) name of the case, $(2) views' SPEF, $(3) sign-off's SPEF, $(4) log, $(5) words of the failure
define views_extraction_expect
	$(call views_expect_failure,$(1),tclsh scripts/views_extraction.tcl SS $(2) $(3) $(VIEWS_EXTRACTION_TOLERANCE_PCT),$(4),views extraction:)
	@grep -q "^views extraction: FAIL.*$(5)" $(4) || { echo "bad input: the comparison failed for another cause than $(5)"; exit 1; }
endef

views-extraction-bad: $(VIEWS_DIR)/$(DESIGN_TOP)_SS.spef
	@mkdir -p $(VIEWS_EXTRACTION_BAD)/other_run/layout
	@test -r $(VIEWS_SIGNOFF_SPEF) || { echo "bad input: cannot read $(VIEWS_SIGNOFF_SPEF), which every case needs"; exit 1; }
	@edits=""; for case in net_dropped resistance_lowered section_unknown; do \
	  tclsh $(VIEWS_CASES)/spef_$$case.tcl $< $(VIEWS_EXTRACTION_BAD)/$$case.spef & edits="$$edits $$!"; \
	done; \
	status=0; for edit in $$edits; do wait $$edit || status=1; done; exit $$status
	$(call views_extraction_expect,parasitics with a net left out,$(VIEWS_EXTRACTION_BAD)/net_dropped.spef,\
	  $(VIEWS_SIGNOFF_SPEF),$(VIEWS_EXTRACTION_BAD)/net_dropped.log,nets against)
	$(call views_extraction_expect,parasitics with every resistance 1% lower,$(VIEWS_EXTRACTION_BAD)/resistance_lowered.spef,\
	  $(VIEWS_SIGNOFF_SPEF),$(VIEWS_EXTRACTION_BAD)/resistance_lowered.log,total resistance -1)
	$(call views_extraction_expect,parasitics with a section that the check does not read,\
	  $(VIEWS_EXTRACTION_BAD)/section_unknown.spef,$(VIEWS_SIGNOFF_SPEF),$(VIEWS_EXTRACTION_BAD)/section_unknown.log,not understood)
	$(call views_extraction_expect,a sign-off run without its SPEF,$<,$(VIEWS_EXTRACTION_BAD)/other_run/parasitics/SS.spef,\
	  $(VIEWS_EXTRACTION_BAD)/missing.log,cannot read)
	@rm -f $(VIEWS_EXTRACTION_BAD)/*.spef
	@ln -sf $(abspath $(PLACED_DEF)) $(VIEWS_EXTRACTION_BAD)/other_run/layout/final.def
	$(call views_expect_failure,a sign-off run of another layout,\
	  $(MAKE) --no-print-directory $(VIEWS_HOLD) views-extraction VIEWS_SIGNOFF_RUN=$(VIEWS_EXTRACTION_BAD)/other_run,\
	  $(VIEWS_EXTRACTION_BAD)/other_layout.log,views extraction:)
	@grep -q "^views extraction: FAIL, the sign-off run .* measured another layout" $(VIEWS_EXTRACTION_BAD)/other_layout.log || \
	  { echo "bad input: the check failed for another cause than the other layout"; exit 1; }

# The monitor case needs no layout, so the bad-input run of the project checks takes it too
views-monitor-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	@tclsh $(VIEWS_CASES)/monitor_output_late.tcl views/droop_monitor_ss.lib $(VIEWS_BAD_DIR)/droop_monitor_ss.lib
	$(call views_expect_failure,monitor view with a later clock to output,VIEWS_MONITOR_LEF=$(MONITOR_LEF) \
	  VIEWS_PERIOD_PS=$(VIEWS_PERIOD_PS) \
	  VIEWS_MONITOR_LIB=$(VIEWS_BAD_DIR)/droop_monitor_ss.lib VIEWS_OUT=$(VIEWS_BAD_DIR)/monitor_top.v \
	  $(VIEWS_OPENROAD) scripts/views_monitor.tcl,$(VIEWS_BAD_DIR)/monitor.log,views monitor:)
