# Clock tree stage

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the placement and constraints
read_db $flow_dir/3_place.odb
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Estimate wires from the extraction rules. The platform's layer values put
# clk's tree 15 ps (placement) to 36 ps (global routes) later at FF than
# extraction does, so hold repair mended misses that the final layout never has.
set_extraction_rules_file $extraction_rules

# Keep the cells and layers of the stage
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees. The SRAM clock pins stay on their unit's gated net, so the
# tree builder balances them with the registers of that unit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options

# Bring clk's root buffer to its port
set clock_root_port clk
source flow/clock_root.tcl

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement

# Hang the clone gates on early branches, then take the port budgets again
source flow/clock_early.tcl
source flow/constraints.tcl
estimate_parasitics -placement

# Order the chains by the tree
source flow/scan_reorder.tcl
estimate_parasitics -placement

# Delay pclk to the arrival of clk, then take the port budgets again
source flow/clock_balance.tcl
set clock_root_port pclk
source flow/clock_root.tcl
source flow/constraints.tcl
estimate_parasitics -placement
puts "clock tree: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Save the tree before any repair, to judge what the repairs add
write_db $flow_dir/4_cts_tree.odb

# Repair setup at the slow corner and hold at both, then legalize
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap

# Let hold repair use the delay cells, one of which does the work of
# several buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

# Report timing at both corners
estimate_parasitics -placement
puts "clock tree: after repair and legalization"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Save the stage
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
