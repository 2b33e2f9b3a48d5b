# Block abstract, netlist and constraints

source flow/settings.tcl
source flow/libraries.tcl
file mkdir $views_dir

# Read the final design and constraints
read_db $flow_dir/7_eco.odb
set ::clock_tree_built 1
source flow/constraints.tcl

# Write the abstract, the netlist without fill and the constraints as the
# tree left them
write_abstract_lef $views_dir/$design.lef
write_verilog -remove_cells $fill_cells $views_dir/$design.v
write_sdc $views_dir/$design.sdc
puts "views: wrote $views_dir/$design.lef, $design.v and $design.sdc"
