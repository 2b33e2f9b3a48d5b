# Routing stage

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the clock tree and constraints
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Estimate wires from the extraction rules. The platform's layer values put
# clk's tree 15 ps (placement) to 36 ps (global routes) later at FF than
# extraction does, so hold repair mended misses that the final layout never has.
set_extraction_rules_file $extraction_rules

# Keep the cells and layers of the stage
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_adjustment

# Route globally and stop on overflow
global_route -congestion_report_file $flow_dir/logs/5_congestion.rpt
estimate_parasitics -global_routing
puts "route: after global routing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on the global routes, then legalize and route the changes again
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap

# Repair hold with the delay cells too
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -congestion_report_file $flow_dir/logs/5_congestion.rpt
estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $flow_dir/5_1_grt.odb

# Check antennas. The ASAP7 technology has no antenna rules, so this finds
# nothing to repair.
check_antennas

# Route in detail
detailed_route -output_drc $flow_dir/logs/5_route_drc.rpt
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/5_route.spef
read_spef $flow_dir/5_route.spef
puts "route: after detailed routing"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
