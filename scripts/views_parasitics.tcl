# Parasitics of the block views

proc fail {text} {
  puts "views parasitics: FAIL, $text"
  exit 1
}

foreach name {VIEWS_DEF VIEWS_DIR VIEWS_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {source flow/settings.tcl} why]} {
  fail "flow/settings.tcl: $why"
}
set layout $::env(VIEWS_DEF)
set views_dir $::env(VIEWS_DIR)
foreach path [concat [list $tech_lef $sram_lef $monitor_lef $layout $extraction_rules] $cell_lefs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $views_dir

# Read the routed layout from its DEF, as sign-off does
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $monitor_lef
read_def $layout
puts "views parasitics: [file tail $layout], [llength [[ord::get_db_block] getNets]] nets"

# Give each via layer the platform's resistance in ohms a cut, as sign-off
# does. The extractor reads it from the database, where the technology LEF
# leaves it at 0.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "views parasitics: via resistance in ohms a cut, $via_ohms"

# Extract with the platform's rules, which hold one process corner, and
# write the same wires for every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $views_dir/${design}_$corner.spef
}
puts "views parasitics: wrote [join [lmap corner $::env(VIEWS_CORNERS) { string cat ${design}_$corner.spef }] {, }] with [file tail $extraction_rules]"
