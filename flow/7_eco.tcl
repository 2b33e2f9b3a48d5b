# ECO stage

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the final design and constraints
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Time slew and load also in a mode without constraints. The timer passes by
# the nets that case analysis holds constant (behind scan_en and test_mode)
# in both modes, and sign-off still checks their slew. The scene must exist
# before the parasitics are read.
set_mode electrical
define_scene electrical_SS -mode electrical -liberty $corner_libs(SS)
set_mode [lindex $stage_modes 0]

# Time the design on extracted wires
set_routing_layers -signal $route_signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/7_eco_before.spef
read_spef $flow_dir/7_eco_before.spef
puts "eco: before the changes"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each cell and its master, to find what the repairs change
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, load, setup and hold within the routes that stand
remove_fillers
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap

# Repair hold with the delay cells too
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Lock every cell that kept its master, so that legalizing moves only new and
# resized cells, then free them again
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new or resized"

# Take the wires off every net at a changed cell and route those nets again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/7_eco_drc.rpt

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
puts "eco: after the changes"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
