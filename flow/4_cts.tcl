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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees. The SRAM clock pins stay on their unit's gated net, so the
# tree builder balances them with the registers of that unit.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source flow/constraints.tcl
estimate_parasitics -placement
puts "clock tree: after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup at the slow corner and hold at both, then legalize
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
