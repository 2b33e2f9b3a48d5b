# Timing view of one corner

source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set stage_corners [list $view_corner]
source flow/libraries.tcl

# Write into the speed grade's own folder
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# Read the final design of the judged change
set views_db $::env(VIEWS_DB)
read_db $views_db
puts "views: design from $views_db"

# Read the constraints without their driving cells. The timing model would
# count the clock port's driver into every arc, which shows the next level
# more hold than the block has.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/constraints.tcl
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# Time the block on the parasitics that the views' extraction wrote
read_spef $views_dir/${design}_$view_corner.spef
puts "views: $view_corner corner on ${design}_$view_corner.spef, $sdc_file, clk period [format %.1f [get_property [get_clocks clk] period]] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$view_corner $views_dir/${design}_$view_corner.lib
puts "views: wrote $views_dir/${design}_$view_corner.lib"
