# Functional ECOs on the released layout

# Copy the released RTL, bench and monitor model, and apply the ECO's patches
# to the copy. The checkout's rtl/ and tb/ stay as released. Each design
# description of the copy names the copy's files from the project's root.
ECO_NAMES := $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/*.patch))))
ECO_COPY_INPUTS = $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*.mk tb/pending tb/cells/* views/*.sv) design.json design_900.json \
  $(wildcard eco/$(1)/*.patch) eco/eco.mk

# Each make that needs the copy checks it, so that the grades' sub-makes of
# CI can run side by side; the checksum goes through a file of the process's own.
.PRECIOUS: build/%/src.sha256
build/%/src.sha256: FORCE
	@test -d eco/$* || { echo "eco: no ECO named $*"; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(call ECO_COPY_INPUTS,$*) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

build/%/src/applied: build/%/src.sha256
	@echo "eco: copying the released sources to build/$*/src and applying eco/$*"
	rm -rf build/$*/src && mkdir -p build/$*/src
	cp -r rtl tb views design.json design_900.json build/$*/src/
	@for patch in $(sort $(wildcard eco/$*/*.patch)); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d build/$*/src < $$patch || exit 1; \
	done
	@for description in design.json design_900.json; do \
	  python3 -c 'import json, sys; \
	    root = sys.argv[2]; \
	    moved = lambda path: root + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	    design = json.load(open(root + "/" + sys.argv[1])); \
	    design["files"] = [moved(path) for path in design["files"]]; \
	    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	    design["model"] = moved(design["model"]); \
	    json.dump(design, open("build/$*/" + sys.argv[1], "w"), indent=2)' $$description build/$*/src || exit 1; \
	done
	touch $@

.PHONY: $(addprefix eco-copy-,$(ECO_NAMES))
$(addprefix eco-copy-,$(ECO_NAMES)): eco-copy-%: build/%/src/applied

# Run the released bench's make targets on the patched copy
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C build/$(1)/src -f tb/bench.mk -f $(CURDIR)/tools/sim.mk \
  FLOW_HOME=$(FLOW_HOME) BENCH_DIR=$(CURDIR)/build/$(1)/bench

.PHONY: eco-bench eco-bench-long eco-bench-4state
eco-bench eco-bench-long eco-bench-4state: eco-%: build/$(ECO)/src/applied
	$(call ECO_BENCH_MAKE,$(ECO)) $*
