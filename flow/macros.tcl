# Macro placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs of the macro map and the monitor by name
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set placements {}
foreach {row pair side path} $macro_map {
  set pattern "(^|\[./\])[string map {/ {[./]}} $path](\[./\]|$)"
  set found [lsearch -all -inline -regexp [lmap inst $srams { plain_name $inst }] $pattern]
  if {[llength $found] != 1} {
    error "macros: $path matches [llength $found] instances of $sram_master"
  }
  lappend placements [$block findInst [lindex $found 0]] $row $pair $side
}
if {[llength $placements] / 4 != [llength $srams]} {
  error "macros: the macro map places [expr {[llength $placements] / 4}] of [llength $srams] SRAMs"
}
set monitor [$block findInst $monitor_name]
if {$monitor eq "NULL" || [[$monitor getMaster] getName] ne $monitor_master} {
  error "macros: no instance $monitor_name of $monitor_master"
}

# Snap a position to the placement sites and rows, keeping every M4 pin on a
# track, because the macro pins are reached on M4 only.
set m4_pattern [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0]
set m4_origin [lindex $m4_pattern 0]
set m4_pitch [lindex $m4_pattern 2]

proc on_tracks {master y} {
  global m4_origin m4_pitch
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set centre [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_pitch} { return 0 }
      }
    }
  }
  return 1
}

proc snap {master x y} {
  global core site_width row_height
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
  while {$x + [$master getWidth] > [$core xMax]} {
    set x [expr {$x - $site_width}]
  }
  set row [expr {round(double($y - $y0) / $row_height)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
    set candidate [expr {$y0 + ($row + $step) * $row_height}]
    if {$candidate < $y0 || $candidate + [$master getHeight] > [$core yMax]} continue
    if {[on_tracks $master $candidate]} {
      return [list $x $candidate]
    }
  }
  error "macros: no row near y = $y puts the pins of [$master getName] on M4 tracks"
}

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Place the monitor at its fixed share of the die
set monitor_master_db [$monitor getMaster]
set monitor_width [$monitor_master_db getWidth]
set monitor_height [$monitor_master_db getHeight]
set centre_x [expr {[$die xMin] + [lindex $monitor_centre 0] * [$die dx]}]
set centre_y [expr {[$die yMin] + [lindex $monitor_centre 1] * [$die dy]}]
lassign [snap $monitor_master_db [expr {round($centre_x - $monitor_width / 2.0)}] \
           [expr {round($centre_y - $monitor_height / 2.0)}]] monitor_x monitor_y
$monitor setOrient R0
$monitor setLocation $monitor_x $monitor_y
$monitor setPlacementStatus FIRM

# Derive the pair columns, west to east
set sram_master_db [[lindex $placements 0] getMaster]
set sram_width [$sram_master_db getWidth]
set sram_height [$sram_master_db getHeight]

# Keep the two macros of a pair apart by the M4 spacing of wide metal, and
# round the east one's offset up to whole sites. Each macro's obstruction
# covers M4 to its edge and its M4 supply pins end 48 nm short of it, so
# abutted macros break that spacing.
set pair_gap [[$tech findLayer M4] getSpacing $sram_width 0]
set east_offset [expr {(($sram_width + $pair_gap + $site_width - 1) / $site_width) * $site_width}]
set pair_width [expr {$east_offset + $sram_width}]
set column(A) [expr {[$core xMin] + [um $west_strip]}]
set column(B) [expr {$monitor_x + $monitor_width + [um $monitor_halo] + [um $hold_room]}]
set column(C) [expr {[$core xMax] - [um $east_strip] - $pair_width}]
foreach pair {A B C} {
  set column($pair) [expr {[$core xMin] + (($column($pair) - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
}
set channel_ab [expr {($column(B) - $column(A) - $pair_width) / double($dbu)}]
set channel_bc [expr {($column(C) - $column(B) - $pair_width) / double($dbu)}]
if {$channel_ab < $channel_ab_min || $channel_bc < $channel_bc_min} {
  error "macros: channels AB $channel_ab um and BC $channel_bc um are below $channel_ab_min and $channel_bc_min um"
}

# Derive the rows, south to north, with the north row flush with the core
set level(south) [expr {[$core yMin] + [um $south_strip]}]
set level(north) [expr {[$core yMax] - $sram_height}]
set level(middle) [expr {($level(south) + $level(north)) / 2}]

# Place the SRAMs back to back, pins facing the channels
foreach {inst row pair side} $placements {
  set x [expr {$side eq "west" ? $column($pair) : $column($pair) + $east_offset}]
  lassign [snap $sram_master_db $x $level($row)] x y
  $inst setOrient [expr {$side eq "west" ? "R0" : "MY"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Check the macros: inside the core, on sites and tracks, apart from each other
set macros [concat [lmap {inst row pair side} $placements { set inst }] [list $monitor]]
foreach inst $macros {
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    error "macros: $name is off the placement sites"
  }
  if {![on_tracks [$inst getMaster] [$box yMin]]} {
    error "macros: the pins of $name are off the M4 tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  set margin [expr {[lindex $macros $i] eq $monitor ? [um $monitor_halo] : 0}]
  for {set j 0} {$j < [llength $macros]} {incr j} {
    if {$j == $i} continue
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin &&
        [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin} {
      error "macros: [plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]] overlap"
    }
  }
}
puts [format "macros: %d placed, channel AB %.2f um, channel BC %.2f um, monitor centre at (%.3f, %.3f) um" \
        [llength $macros] $channel_ab $channel_bc \
        [expr {($monitor_x + $monitor_width / 2.0) / $dbu}] [expr {($monitor_y + $monitor_height / 2.0) / $dbu}]]
