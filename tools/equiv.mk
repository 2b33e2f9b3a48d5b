# Equivalence of netlists with the RTL, by eqcheck

EQUIV_FLAVOURS := RVT LVT SLVT
EQUIV_LIBS := $(sort $(foreach flavour,$(EQUIV_FLAVOURS),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))) $(MACRO_SLOW_LIBS)
EQUIV_WALL_S := 1800

# Prove netlist $(1) equal to the RTL files $(4) in folder $(2), guided by the hints in $(3)
# eqcheck refuses symbolic links and inputs beside its job, so it runs in the
# real folder with every input copied one folder below. The scan outputs come
# off both sides, and scan_en is held low, because chains exist only in the netlist.
# Where the RTL leaves a value open (an x, or a read past the end of an array),
# the netlist may take any value there, and the job says so.
define prove_equal
	@echo "equivalence: $(1) against the RTL, in $(2)"
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(4) > $(2)/reference.log 2>&1
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt | sed 's/^/equivalence: the RTL leaves open /' || true
	perl -0777 -pe 's{^(module\s+$(DESIGN_TOP)\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); \
	  $$p =~ s/\bscan_out\b\s*,?//; $$p =~ s/,\s*$$//; "$$h$$p$$t"}sme; \
	  s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)}{$$1wire$$2}m' $(1) > $(2)/in/netlist.v
	$(if $(3),cp -r $(3) $(2)/in/hints)
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(abspath $(EQUIV_LIBS)) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then \
	    echo "golden_x: dont_care"; \
	  else \
	    echo "golden_x: free"; \
	  fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(3),echo "hints: ['in/hints']";) \
	  $(if $(EQUIV_IGNORED),echo "ignored_cells: [$(EQUIV_IGNORED)]";) \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log | \
	  grep --line-buffered -E "search is at work|Verdict" | uniq; status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ]; then tail -20 eqcheck.log; echo "equivalence: FAILED, exit $$status"; exit 1; fi
	touch $(2)/passed
endef

EQUIV_DIR := $(SYNTH_DIR)/equiv

# Record the netlist, the RTL and the checker, so that only a change of content repeats the proof
$(EQUIV_DIR).sha256: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ eqcheck --version; sha256sum $(SYNTH_NETLIST) $(RTL_FILES) $(MACRO_SLOW_LIBS) tools/equiv.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/passed: $(EQUIV_DIR).sha256
	$(call prove_equal,$(SYNTH_NETLIST),$(EQUIV_DIR),$(SYNTH_DIR)/hints,$(RTL_FILES))

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

# Prove the netlist of the last flow stage in CI, with the synthesis hints
# Layout adds taps, which have no function.
$(CI_DIR)/equiv/passed: EQUIV_IGNORED := 'TAPCELL*', 'FILLER*', 'DECAP*'
$(CI_DIR)/equiv/passed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove_equal,$(PLACED_NETLIST),$(CI_DIR)/equiv,$(SYNTH_DIR)/hints,$(RTL_FILES))

.PHONY: equiv-placed
equiv-placed: $(CI_DIR)/equiv/passed

# Prove the views' netlist, which holds the clock tree, the hold buffers and
# the ECO, with the taps, fill and decap left out as for the placed netlist
# The views of each speed grade and change have a netlist and a proof of
# their own, against the RTL of that change.
VIEWS_EQUIV_DIR := $(CHECKS_DIR)/views/equiv
VIEWS_EQUIV_NETLIST ?= $(LAYOUT_DIR)/views$(GRADE_SUFFIX)/$(DESIGN_TOP).v

$(VIEWS_EQUIV_DIR)/passed: EQUIV_IGNORED := 'TAPCELL*', 'FILLER*', 'DECAP*'
$(VIEWS_EQUIV_DIR)/passed: $(VIEWS_EQUIV_NETLIST) $(JUDGED_SYNTH_NETLIST) $(JUDGED_RTL_FILES) tools/equiv.mk
	@mkdir -p $(dir $(VIEWS_EQUIV_DIR))
	@date +%s > $(VIEWS_EQUIV_DIR).start
	$(call prove_equal,$(VIEWS_EQUIV_NETLIST),$(VIEWS_EQUIV_DIR),$(JUDGED_SYNTH_DIR)/hints,$(JUDGED_RTL_FILES))
	@echo $$(( $$(date +%s) - $$(cat $(VIEWS_EQUIV_DIR).start) )) > $(VIEWS_EQUIV_DIR)/seconds

.PHONY: equiv-views
equiv-views: $(VIEWS_EQUIV_DIR)/passed
	@echo "views netlist: PASS, $(VIEWS_EQUIV_NETLIST) proved equal to the RTL with scan_en held low, in $$(cat $(VIEWS_EQUIV_DIR)/seconds) s at 4 threads"

# Show the proof failing on the views' netlist with one output inverted
# The proof's own make call holds the layout and the netlists, as the views
# check does.
.PHONY: equiv-views-bad
equiv-views-bad: $(VIEWS_EQUIV_NETLIST)
	@mkdir -p $(CHECKS_DIR)/views_bad
	@tclsh tests/cases/views/netlist_output_inverted.tcl $< $(CHECKS_DIR)/views_bad/output_inverted.v
	$(call expect_failure,equiv-views,$(VIEWS_HOLD) VIEWS_EQUIV_NETLIST=$(CHECKS_DIR)/views_bad/output_inverted.v \
	  VIEWS_EQUIV_DIR=$(CHECKS_DIR)/views_bad/equiv)

# Prove an ECO's resynthesized netlist and its final netlist equal to the
# patched RTL, with the taps, fill and decap left out of the final one
ifneq ($(ECO),none)
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

$(ECO_EQUIV_DIR)/synth/passed: $(JUDGED_SYNTH_NETLIST) $(JUDGED_RTL_FILES) tools/equiv.mk
	@mkdir -p $(ECO_EQUIV_DIR)
	$(call prove_equal,$(JUDGED_SYNTH_NETLIST),$(ECO_EQUIV_DIR)/synth,$(JUDGED_SYNTH_DIR)/hints,$(JUDGED_RTL_FILES))

$(ECO_EQUIV_DIR)/final/passed: EQUIV_IGNORED := 'TAPCELL*', 'FILLER*', 'DECAP*'
$(ECO_EQUIV_DIR)/final/passed: $(FINAL_NETLIST) $(JUDGED_SYNTH_NETLIST) $(JUDGED_RTL_FILES) tools/equiv.mk
	@mkdir -p $(ECO_EQUIV_DIR)
	$(call prove_equal,$(FINAL_NETLIST),$(ECO_EQUIV_DIR)/final,$(JUDGED_SYNTH_DIR)/hints,$(JUDGED_RTL_FILES))

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/synth/passed $(ECO_EQUIV_DIR)/final/passed
	@echo "equivalence: the $(ECO) ECO's resynthesized and final netlists are equal to its patched RTL"
endif
