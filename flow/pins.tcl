# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc ports {pattern} {
  global block
  lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]
}

# Spread a group of pins evenly on the tracks of one stretch of an edge, given
# in microns from the south or west corner. West and east pins run from north
# to south, south pins from west to east.
proc place_group {names edge low high} {
  global block tech die dbu pin_hor_layer pin_ver_layer
  set layer [expr {$edge eq "south" ? $pin_ver_layer : $pin_hor_layer}]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set pattern [expr {$edge eq "south" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count pitch
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set count [llength $names]
  set step [expr {max($pitch * 2, (($high - $low) / $count) / $pitch * $pitch)}]
  set first [expr {($low + $high - ($count - 1) * $step) / 2}]
  set first [expr {$origin + (($first - $origin + $pitch - 1) / $pitch) * $pitch}]
  if {$first < $low || $first + ($count - 1) * $step > $high} {
    error "pins: $count pins do not fit on the $edge edge between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
  }
  if {$edge ne "south"} {
    set names [lreverse $names]
  }
  set index 0
  foreach name $names {
    set along [expr {($first + $index * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set keep $pin_corner_keepout

# Place the engine ports on the west edge, engine 0 northmost
set band [expr {($height - 2 * $keep) / 4.0}]
for {set engine 0} {$engine < 4} {incr engine} {
  set low [expr {$height - $keep - ($engine + 1) * $band}]
  place_group [ports eng${engine}_*] west $low [expr {$low + $band}]
}

# Place the filter port on the east edge
place_group [ports flt_*] east $keep [expr {$height - $keep}]

# Place the south edge: APB, the alert under the monitor, the clocks at the
# middle, then resets, test and scan
set middle [expr {$width / 2.0}]
set alert_x [expr {[lindex $monitor_centre 0] * $width}]
place_group [ports apb_*] south $keep [expr {$alert_x - 1.0}]
place_group {mon_alert} south [expr {$alert_x - 0.5}] [expr {$alert_x + 0.5}]
place_group {clk} south [expr {$middle - 0.1}] [expr {$middle + 0.1}]
place_group {pclk} south [expr {$middle - 1.1}] [expr {$middle - 0.9}]
set rest [concat {rst_n presetn test_mode} [list $scan_en_port] [ports ${scan_in_port}*] [ports ${scan_out_port}*]]
place_group $rest south [expr {$middle + 2.0}] [expr {$width - $keep}]

# Check that every signal port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![string match *PLACED* [$bterm getFirstPinPlacementStatus]] && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    error "pins: [$bterm getName] is not placed"
  }
}
puts "pins: [llength [ports *]] ports placed"
