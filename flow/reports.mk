# Layout pictures and the floorplan check

.PHONY: flow-pictures layout-picture floorplan-check
flow-pictures: $(foreach stage,2_floorplan 3_place 4_cts 5_route 7_eco,$(FLOW_DIR)/$(stage).png)
layout-picture: $(FLOW_DIR)/layout.png

# Draw the signed-off layout small, for the documents
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/7_eco.def flow/picture.tcl
	@echo "flow: drawing $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  openroad -exit -no_init -no_splash -threads 4 flow/picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/logs/layout_picture.log; exit 1; }
	@convert $@ -strip -colors 32 $@

# Draw a stage without its power grid
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	@echo "flow: drawing $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -exit -no_init -no_splash -threads 4 flow/picture.tcl > $(FLOW_DIR)/logs/$*_picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/logs/$*_picture.log; exit 1; }

# Hold the placed design and the settings to the floorplan and scan targets
floorplan-check: $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def
	@openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(check_floorplan|[0-9]+ passed)' $(FLOW_DIR)/logs/floorplan_check.log; exit $$status
