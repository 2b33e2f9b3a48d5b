# Block abstract, netlist and constraints

source flow/settings.tcl
set stage_modes $route_modes
source flow/libraries.tcl

# Write into the speed grade's own folder
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# Read the final design of the judged change and the constraints of every mode
set views_db $::env(VIEWS_DB)
read_db $views_db
puts "views: design from $views_db"
set ::clock_tree_built 1
source flow/constraints.tcl
puts "views: functional mode from $sdc_file, clk period [format %.1f [get_property [get_clocks clk] period]] ps"

# Write the abstract with every used layer closed over the whole block
# The writer's default leaves gaps between the bloated shapes, and the
# router then finds no access to some pins (clk among them).
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_verilog -remove_cells $fill_cells $views_dir/$design.v

# Write the constraints of each mode as the tree left them
# write_sdc names a lib cell by the library of the slow corner, which no
# other corner reads, so the library becomes a wildcard.
foreach {mode file} $stage_modes {
  set sdc $views_dir/${design}_$mode.sdc
  write_sdc -mode $mode $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all {get_lib_cells \{[^/{} ]+/} $text "get_lib_cells \{*/" text
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
puts "views: wrote $views_dir/$design.lef, $design.v and the constraints of [join [dict keys $stage_modes] { and }]"
