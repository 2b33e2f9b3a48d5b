# Synthesis with gatesyn

SYNTH_SDC := $(LAYOUT_SDC)
SYNTH_FLAVOURS ?= RVT LVT
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_SETTINGS := $(SYNTH_SDC) constraints/func_common.sdc constraints/boundary.sdc tools/synth.tcl $(MACRO_SLOW_LIBS)

# Record what synthesis reads, so that a change of content, not of date, rebuilds it
# $(1) folder, $(2) RTL files
define synth_inputs
	@mkdir -p $(1)
	@{ gatesyn --version; echo "flavours $(SYNTH_FLAVOURS)"; sha256sum $(2) $(SYNTH_SETTINGS); } > $(1)/inputs.sha256.new
	@if cmp -s $(1)/inputs.sha256.new $(1)/inputs.sha256; then rm $(1)/inputs.sha256.new; \
	  else mv $(1)/inputs.sha256.new $(1)/inputs.sha256; fi
endef

# Synthesize the RTL files $(2) into folder $(1)
define synthesize
	@echo "synthesis: $(DESIGN_TOP) from $(words $(2)) files, log in $(1)/synth.log"
	rm -rf $(1)/hints
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log >> $(1)/summary.txt || true
	@cat $(1)/summary.txt
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call synth_inputs,$(SYNTH_DIR),design.json $(RTL_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Resynthesize an ECO's patched RTL with the same script and settings
ifneq ($(ECO),none)
$(JUDGED_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/src/applied FORCE
	$(call synth_inputs,$(JUDGED_SYNTH_DIR),$(JUDGED_RTL_FILES))

$(JUDGED_SYNTH_NETLIST): $(JUDGED_SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(JUDGED_SYNTH_DIR),$(JUDGED_RTL_FILES))

.PHONY: eco-synth
eco-synth: $(JUDGED_SYNTH_NETLIST)
endif
