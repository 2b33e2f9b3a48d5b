# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stop on a database that has spares already, since a second set would
# double the clusters under the same names
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: [$inst getName] is already in the design"
  }
}

# Collect the registers
set register_x {}
set register_y {}
set register_insts {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [spare_centre $inst] x y
  lappend register_x $x
  lappend register_y $y
  lappend register_insts $inst
}
set register_count [llength $register_insts]
if {$register_count < $spare_clusters} {
  error "spare cells: $register_count registers for $spare_clusters clusters"
}

# Seed the clusters farthest first: the first at the register nearest the
# registers' mean, each next one at the register farthest from all before
set mean_x [expr {[tcl::mathop::+ {*}$register_x] / $register_count}]
set mean_y [expr {[tcl::mathop::+ {*}$register_y] / $register_count}]
set best_index 0
set best_distance inf
for {set index 0} {$index < $register_count} {incr index} {
  set distance [expr {abs([lindex $register_x $index] - $mean_x) + abs([lindex $register_y $index] - $mean_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best_index $index
  }
}
set seed_x [list [lindex $register_x $best_index]]
set seed_y [list [lindex $register_y $best_index]]
set distances [lrepeat $register_count inf]
while {[llength $seed_x] < $spare_clusters} {
  set x0 [lindex $seed_x end]
  set y0 [lindex $seed_y end]
  set farthest 0
  set farthest_distance -1
  for {set index 0} {$index < $register_count} {incr index} {
    set distance [expr {min([lindex $distances $index],
      abs([lindex $register_x $index] - $x0) + abs([lindex $register_y $index] - $y0))}]
    lset distances $index $distance
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest $index
    }
  }
  lappend seed_x [lindex $register_x $farthest]
  lappend seed_y [lindex $register_y $farthest]
}

# Give each register to its nearest seed, and return the farthest distance
proc spare_assign {} {
  global register_x register_y register_count seed_x seed_y owners
  set owners {}
  set worst 0
  set seeds [llength $seed_x]
  for {set index 0} {$index < $register_count} {incr index} {
    set x [lindex $register_x $index]
    set y [lindex $register_y $index]
    set owner 0
    set nearest inf
    for {set seed 0} {$seed < $seeds} {incr seed} {
      set distance [expr {abs([lindex $seed_x $seed] - $x) + abs([lindex $seed_y $seed] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set owner $seed
      }
    }
    lappend owners $owner
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# Move each seed to the point that is nearest, by wire, to the farthest of
# its registers, which is the middle of their bounds in the diagonal
# coordinates x + y and x - y. Then put it on its register nearest to that
# point, so that it stays in the rows. Keep the best set of seeds.
set best_worst [spare_assign]
puts [format "spare cells: seeds, farthest register %.1f um from its cluster" [expr {$best_worst / double($dbu)}]]
set best_x $seed_x
set best_y $seed_y
for {set round 0} {$round < $spare_rounds} {incr round} {
  set bounds {}
  foreach owner $owners x $register_x y $register_y {
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {[dict exists $bounds $owner]} {
      lassign [dict get $bounds $owner] sum_low sum_high difference_low difference_high
      dict set bounds $owner [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
        [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    } else {
      dict set bounds $owner [list $sum $sum $difference $difference]
    }
  }
  set targets {}
  dict for {owner bound} $bounds {
    lassign $bound sum_low sum_high difference_low difference_high
    set sum [expr {($sum_low + $sum_high) / 2.0}]
    set difference [expr {($difference_low + $difference_high) / 2.0}]
    dict set targets $owner [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}] inf]
  }
  foreach owner $owners x $register_x y $register_y {
    lassign [dict get $targets $owner] target_x target_y nearest
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $nearest} {
      dict set targets $owner [list $target_x $target_y $distance $x $y]
    }
  }
  dict for {owner target} $targets {
    lset seed_x $owner [lindex $target 3]
    lset seed_y $owner [lindex $target 4]
  }
  set worst [spare_assign]
  puts [format "spare cells: round %d, farthest register %.1f um from its cluster" $round [expr {$worst / double($dbu)}]]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_x $seed_x
    set best_y $seed_y
  }
}
set seed_x $best_x
set seed_y $best_y
spare_assign

# Find the unit clock of a register: the net of its clock pin, when a unit
# clock gate (one clocked from a port) or a port drives it through buffers
# alone. A register behind a bank clock gate has none.
proc spare_unit_clock {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  set net $clock_net
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $clock_net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set above [[$gate findITerm CLK] getNet]
      if {$above ne "NULL" && [llength [$above getBTerms]]} {
        return $clock_net
      }
      break
    }
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

# Lay out each cluster's cells in one row around its seed. Detailed
# placement then puts them on free sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added 0
set area 0
for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
  set x0 [lindex $seed_x $cluster]
  set y0 [lindex $seed_y $cluster]
  set prefix spare_c$cluster

  # Take the most common unit clock among the nearest registers that hang
  # on one. The tree builder then meets the flops among sinks of the same
  # net, and the unit clock runs whenever the unit works.
  set near {}
  foreach x $register_x y $register_y inst $register_insts {
    lappend near [list [expr {abs($x - $x0) + abs($y - $y0)}] $inst]
  }
  set votes {}
  set voters 0
  foreach pair [lsort -real -index 0 $near] {
    set net [spare_unit_clock [lindex $pair 1]]
    if {$net ne "NULL"} {
      dict incr votes [$net getName]
      if {[incr voters] == $spare_clock_voters} break
    }
  }
  if {![dict size $votes]} {
    error "spare cells: no clock reaches the registers near cluster $cluster"
  }
  set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set clock_net [$block findNet $clock_name]

  # Add the cells
  set cells {}
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
      lappend cells [odb::dbInst_create $block $master $name]
    }
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$x0 - $width / 2}]
  set y [expr {$y0 - $y0 % $row_height}]
  foreach inst $cells {
    $inst setLocation [expr {$x - $x % $site_width}] $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    incr added
  }

  # Tie every logic input low. Hang each flop's clock on the unit's gated
  # clock, so that the tree builder takes it as a sink.
  set low_net [odb::dbNet_create $block ${prefix}_low]
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst getFirstOutput] connect $low_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low_net
      }
    }
  }

  # Keep repairs off the gates, ties and tie net. A flop stays free, because
  # the tree builder stops at a sink that it may not touch.
  $low_net setDoNotTouch 1
  foreach inst $cells {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare cells: cluster %d at (%.1f, %.1f) um, clock %s" $cluster \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $clock_name]
}
global_connect

puts [format "spare cells: %d clusters, %d cells, %.1f um2, farthest register %.1f um from its cluster's seed" \
  $spare_clusters $added $area [expr {$best_worst / double($dbu)}]]
