# Setup after the tree

source flow/settings.tcl
set stage_corners {SS}
set stage_modes $place_modes
source flow/libraries.tcl

set database $::env(TREE_DB)
set limit $::env(TREE_SLACK_PS)
if {![file exists $database]} {
  puts "tree paths: FAIL, $database is missing"
  exit 1
}

# Read the tree before repair, with wires estimated from the extraction rules
read_db $database
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement

# Report the endpoints under the limit and the three worst paths
puts "tree paths: $database at SS, endpoints under $limit ps"
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max $limit
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
puts "tree paths: done"
