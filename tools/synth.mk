# Synthesis with gatesyn

SYNTH_SDC := $(LAYOUT_SDC)
SYNTH_FLAVOURS ?= RVT LVT
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_INPUTS := design.json $(RTL_FILES) $(SYNTH_SDC) constraints/func_common.sdc constraints/boundary.sdc tools/synth.tcl $(MACRO_SLOW_LIBS)

# Record what synthesis reads, so that a change of content, not of date, rebuilds it
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "flavours $(SYNTH_FLAVOURS)"; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(DESIGN_TOP) from $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/hints
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_FLAVOURS="$(SYNTH_FLAVOURS)" SYNTH_MACRO_LIBS="$(MACRO_SLOW_LIBS)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt || true
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)
