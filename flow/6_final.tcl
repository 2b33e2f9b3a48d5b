# Final stage

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the routed design and constraints
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl

# Fill the rows and connect the supplies of every new cell
filler_placement $fill_cells
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
puts "final: timing on extracted wires"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
