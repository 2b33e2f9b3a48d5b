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
set rc_file [expr {[info exists ::env(VIEWS_RC)] ? $::env(VIEWS_RC) : "$platform_dir/setRC.tcl"}]
foreach path [concat [list $tech_lef $sram_lef $monitor_lef $layout $extraction_rules $rc_file] $cell_lefs] {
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

# Read the via resistances that the layout stages take from the platform.
# The technology LEF gives the cut layers none, and the extractor reads them
# from the database. The file is in the libraries' units (kohm).
read_liberty [lindex [cell_libs TT] 0]
set ohms_per_unit [sta::unit_scale resistance]
set reader [interp create -safe]
$reader eval {
  set via_resistance {}
  proc set_wire_rc {args} {}
  proc set_layer_rc {args} {
    if {[dict exists $args -via]} {
      dict set ::via_resistance [dict get $args -via] [dict get $args -resistance]
    }
  }
}
set channel [open $rc_file]
set rc_text [read $channel]
close $channel
if {[catch {$reader eval $rc_text} why]} {
  fail "[file tail $rc_file] holds more than layer and wire RC: $why"
}
set via_ohms {}
dict for {layer value} [$reader eval {set via_resistance}] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT" || ![string is double -strict $value]} {
    fail "[file tail $rc_file] gives $layer a resistance of $value"
  }
  $cut setResistance [expr {$value * $ohms_per_unit}]
  dict set via_ohms $layer [expr {$value * $ohms_per_unit}]
}
interp delete $reader
puts "views parasitics: via resistance in ohms a cut from [file tail $rc_file],\
  [join [lmap {layer ohms} $via_ohms { format "%s %g" $layer $ohms }] {, }]"

# Check that no signal wire crosses a cut layer left without a resistance.
# V0 lies inside the cells and V9 joins the supply straps to the pads, and
# the platform gives neither a value, so their cuts would extract at 0 ohm.
set decoder [odb::dbWireDecoder]
set vias {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_VIA} {
      dict set vias [$decoder getVia] 1
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      dict set vias [$decoder getTechVia] 1
    }
  }
}
set cuts {}
foreach via [dict keys $vias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict set cuts [$layer getName] 1
    }
  }
}
set unvalued {}
foreach cut [lsort [dict keys $cuts]] {
  if {![dict exists $via_ohms $cut]} {
    lappend unvalued $cut
  }
}
if {[llength $unvalued]} {
  fail "signal wires cross [join $unvalued {, }], which [file tail $rc_file] gives no resistance"
}
puts "views parasitics: signal wires cross [join [lsort [dict keys $cuts]] {, }], each with a resistance"

# Extract with the platform's rules, which hold one process corner, and
# write the same wires for every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $views_dir/${design}_$corner.spef
}
puts "views parasitics: wrote [join [lmap corner $::env(VIEWS_CORNERS) { string cat ${design}_$corner.spef }] {, }] with [file tail $extraction_rules]"
