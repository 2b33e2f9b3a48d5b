# Block abstract against the layout and the pin plan

set passed 0
set failed 0
proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "views lef: $item PASS ($detail)"
  } else {
    incr failed
    puts "views lef: $item FAIL ($detail)"
  }
}

proc cannot_run {why} {
  puts "views lef: cannot run: $why"
  puts "views lef: 0 passed, 1 failed"
  exit 1
}

foreach name {VIEWS_LEF VIEWS_DEF VIEWS_NETLIST VIEWS_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {[catch {source flow/settings.tcl} why]} {
  cannot_run "flow/settings.tcl: $why"
}
set abstract $::env(VIEWS_LEF)
set layout $::env(VIEWS_DEF)
set block_netlist $::env(VIEWS_NETLIST)
foreach path [list $tech_lef $abstract $layout $block_netlist] {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
}
puts "views lef: $abstract against [file tail $layout] and the ports of [file tail $block_netlist]"

# Read the die of the layout from the head of its DEF
set channel [open $layout]
set units ""
set die ""
while {[gets $channel line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
  if {[regexp {^\s*(COMPONENTS|PINS|NETS)\M} $line]} break
}
close $channel
if {$units eq "" || $die eq ""} {
  cannot_run "$layout has no UNITS and DIEAREA lines before its components"
}
lassign $die x0 y0 x1 y1
set die_width [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

# Read the port names of the netlist, bit by bit
set ports {}
set declarations {}
set channel [open $block_netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    lappend declarations [list $direction [expr {$high eq "" ? "" : "\[$high:$low\] "}] $name]
    if {$high eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*(wire|\w+_ASAP7_\w+|endmodule)\M} $line]} {
    break
  }
}
close $channel
if {![llength $ports]} {
  cannot_run "$block_netlist declares no ports"
}

# Read the abstract
read_lef $tech_lef
if {[catch {read_lef $abstract} why]} {
  cannot_run "$abstract: $why"
}
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  cannot_run "$abstract defines no macro $design"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc lookup {dictionary key fallback} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $fallback}
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
set width [$master getWidth]
set height [$master getHeight]

# Check the size against the die
result size [expr {abs([um $width] - $die_width) < 0.001 && abs([um $height] - $die_height) < 0.001 && $x0 == 0 && $y0 == 0}] \
  [format "macro %.3f x %.3f um, die %.3f x %.3f um from (%s, %s)" [um $width] [um $height] $die_width $die_height \
    [expr {$x0 / double($units)}] [expr {$y0 / double($units)}]]

# Collect each pin's shapes and the edge that they touch
set signal_pins {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [list [$mterm getSigType] $shapes]
  } else {
    dict set signal_pins $name $shapes
  }
}

# Check that the abstract has exactly the netlist's ports
set missing [lmap port $ports { expr {[dict exists $signal_pins $port] ? [continue] : $port} }]
set extra [lmap pin [dict keys $signal_pins] { expr {$pin in $ports ? [continue] : $pin} }]
result ports [expr {![llength $missing] && ![llength $extra]}] \
  "[dict size $signal_pins] signal pins for [llength $ports] ports, [llength $missing] missing[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}], [llength $extra] extra[expr {[llength $extra] ? " ([lrange $extra 0 4])" : ""}]"

# Check each pin's edge and layer against the pin plan
set wrong_edge {}
set wrong_layer {}
set engine_span {}
set counts {}
dict for {name shapes} $signal_pins {
  if {[regexp {^eng(\d)_} $name -> engine]} {
    set want west
  } elseif {[string match flt_* $name]} {
    set want east
  } else {
    set want south
  }
  set want_layer [expr {$want in {west east} ? $pin_hor_layer : $pin_ver_layer}]
  set edges {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$layer ne $want_layer} {
      lappend wrong_layer "$name on $layer"
    }
    if {$left <= 0} { lappend edges west }
    if {$right >= $width} { lappend edges east }
    if {$bottom <= 0} { lappend edges south }
    if {$top >= $height} { lappend edges north }
    if {$want eq "west"} {
      dict lappend engine_span $engine $bottom $top
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ne $want} {
    lappend wrong_edge "$name on {$edges}, wanted $want"
  }
  dict incr counts $want
}
result pin_edges [expr {![llength $wrong_edge]}] \
  "west [lookup $counts west 0], east [lookup $counts east 0], south [lookup $counts south 0], [llength $wrong_edge] on another edge[expr {[llength $wrong_edge] ? ", such as [lindex $wrong_edge 0]" : ""}]"
result pin_layers [expr {![llength $wrong_layer]}] \
  "west and east on $pin_hor_layer, south on $pin_ver_layer, [llength $wrong_layer] shapes on another layer[expr {[llength $wrong_layer] ? ", such as [lindex $wrong_layer 0]" : ""}]"

# Check the engine order, engine 0 northmost
set order_faults {}
set spans {}
for {set engine 0} {$engine < 4} {incr engine} {
  if {![dict exists $engine_span $engine]} {
    lappend order_faults "no pins of engine $engine"
    continue
  }
  set ys [dict get $engine_span $engine]
  lappend spans [format "eng%d %.1f to %.1f um" $engine [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
  if {$engine > 0 && [dict exists $engine_span [expr {$engine - 1}]]} {
    set above [dict get $engine_span [expr {$engine - 1}]]
    if {[tcl::mathfunc::max {*}$ys] >= [tcl::mathfunc::min {*}$above]} {
      lappend order_faults "engine $engine reaches above engine [expr {$engine - 1}]"
    }
  }
}
result engine_order [expr {![llength $order_faults]}] "[join $spans {, }][expr {[llength $order_faults] ? ", [join $order_faults {, }]" : ""}]"

# Check the supply pins on the top straps
set supply_faults {}
set supply_notes {}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    lappend supply_faults "no pin $name"
    continue
  }
  lassign [dict get $supply $name] sig_type shapes
  if {$sig_type ne $type} {
    lappend supply_faults "$name is $sig_type"
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  if {$layers ne $grid_pin_layer} {
    lappend supply_faults "$name on {$layers}"
  }
  set reach [tcl::mathfunc::min {*}[lmap shape $shapes { expr {[lindex $shape 4] - [lindex $shape 2]} }]]
  if {$reach < 0.9 * $height} {
    lappend supply_faults "$name has a strap of [format %.1f [um $reach]] um"
  }
  lappend supply_notes [format "%s %d straps on {%s}" $name [llength $shapes] $layers]
}
result supply_pins [expr {![llength $supply_faults]}] \
  "[join $supply_notes {, }], each at least 90% of the height[expr {[llength $supply_faults] ? ", [join $supply_faults {, }]" : ""}]"

# Measure the area of a layer that a list of boxes leaves open, one slab
# between neighbouring box edges at a time
proc open_area {boxes width height} {
  set edges [lsort -integer -unique [concat 0 $width [lmap box $boxes { lindex $box 0 }] [lmap box $boxes { lindex $box 2 }]]]
  set boxes [lsort -integer -index 0 $boxes]
  set next 0
  set active {}
  set open 0.0
  set left [lindex $edges 0]
  foreach right [lrange $edges 1 end] {
    if {$right > $width} break
    while {$next < [llength $boxes] && [lindex $boxes $next 0] <= $left} {
      lappend active [lindex $boxes $next]
      incr next
    }
    set active [lmap box $active { expr {[lindex $box 2] > $left ? $box : [continue]} }]
    set covered 0
    set reach 0
    foreach box [lsort -integer -index 1 $active] {
      set low [expr {max([lindex $box 1], 0)}]
      set high [expr {min([lindex $box 3], $height)}]
      if {$high <= $reach} continue
      set covered [expr {$covered + $high - max($low, $reach)}]
      set reach $high
    }
    set open [expr {$open + double($right - $left) * ($height - $covered)}]
    set left $right
  }
  return $open
}

# Check that the obstructions close M1 to M7 over the whole block, leaving
# at most the pins' own shapes open
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  dict lappend obstructions $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_area [expr {double($width) * $height}]
set open_layers {}
set coverage {}
for {set level 1} {$level <= 7} {incr level} {
  set layer M$level
  set boxes [lookup $obstructions $layer {}]
  set pin_boxes {}
  dict for {name shapes} $signal_pins {
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        lappend pin_boxes [lrange $shape 1 end]
      }
    }
  }
  set open [open_area [concat $boxes $pin_boxes] $width $height]
  lappend coverage [format "%s %.2f%%" $layer [expr {100.0 * (1.0 - [open_area $boxes $width $height] / $die_area)}]]
  if {$open > 0} {
    lappend open_layers [format "%s open over %.1f um2" $layer [expr {$open / double($dbu) / $dbu}]]
  }
}
result obstruction [expr {![llength $open_layers]}] \
  "covered [join $coverage {, }][expr {[llength $open_layers] ? ", [join $open_layers {, }]" : ""}]"

# Report the pins under their own layer's obstruction and the other layers obstructed
set covered_pins 0
dict for {name shapes} $signal_pins {
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    foreach box [lookup $obstructions $layer {}] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $left && $by0 <= $bottom && $bx1 >= $right && $by1 >= $top} {
        incr covered_pins
        break
      }
    }
  }
}
set others [lmap layer [lsort [dict keys $obstructions]] { expr {[regexp {^M[1-7]$} $layer] ? [continue] : $layer} }]
puts "views lef: $covered_pins of [dict size $signal_pins] signal pins lie under the obstruction of their own layer"
puts "views lef: obstructions also on {$others}"

# Place the block on the track lattice of a test top with every port wired
# out, and ask the router for an access point on each of its pins. The
# tracks of every layer meet again every 2.88 um across and 8.64 um up.
set top_file [file join $::env(VIEWS_WORK) lef_top.v]
set channel [open $top_file w]
puts $channel "module ${design}_top ("
puts $channel [join [lmap declaration $declarations { lassign $declaration direction range name; string cat "  " $direction " " $range $name }] ",\n"]
puts $channel ");"
puts $channel "  $design u_block ("
puts $channel [join [lmap declaration $declarations { string cat "    ." [lindex $declaration 2] "(" [lindex $declaration 2] ")" }] ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
read_lef [lindex $cell_lefs 0]
read_verilog $top_file
link_design ${design}_top
set margin 17.28
initialize_floorplan -die_area [list 0 0 [expr {[um $width] + 2 * $margin}] [expr {[um $height] + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {[um $width] + $margin}] [expr {[um $height] + $margin}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$block_inst setPlacementStatus FIRM
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
if {[catch {tee -quiet -variable access {pin_access -verbose 1}} why]} {
  result pin_access 0 "the router finds no access point: [string trim $why] [lindex [lsearch -all -inline -regexp [split $access \n] {ERROR}] 0]"
} elseif {![regexp {#macroNoAp\s*=\s*(\d+)} $access -> without] || ![regexp {#macroGenAp\s*=\s*(\d+)} $access -> points]} {
  result pin_access 0 "cannot read the router's access summary"
} else {
  result pin_access [expr {$without == 0}] "$points access points on the [dict size $signal_pins] signal pins, $without pins without one"
}

puts "views lef: $passed passed, $failed failed"
puts "views lef: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
