# Scan chain order by clock tree

# Stitching by place alone links flops on different leaves and clock gates,
# whose clock paths part early, so each link carries the tree's skew and the
# derates of both paths into its hold check. Once the tree is built, order
# each chain's flops by the tree, so that neighbours share a leaf wherever
# they can. Branches are taken latest first, so that a link between two
# leaves runs from a later clock to an earlier one, which helps hold and
# costs shift setup nothing. Chains keep their flops, lockup latches and ends,
# and the flop ahead of each lockup latch.
set block [ord::get_db_block]

proc reorder_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Name the tree cells from the root down to a clock pin
proc tree_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set path [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
      }] ""]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $path
}

# Find the driver of a scan input through the buffers and inverter pairs
# that repairs put on it. Repair may also take a clock inverter (CKINV) as a
# plain one, as placement's repair did on run 48.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] && !$inverted} {
      return [list port [[lindex [$net getBTerms] 0] getName] $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      if {$inverted} break
      return [list inst $inst $net]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [lsearch -all -inline -not -exact [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] ? $pin : ""}
    }] ""] 0] getNet]
  }
  error "scan reorder: no driver found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take the late arrival of clk at the slow corner at a leaf net's driver
proc leaf_latency {net} {
  global leaf_latencies
  set name [$net getName]
  if {![info exists leaf_latencies($name)]} {
    set driver [$net getFirstOutput]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {![llength $pin]} {
      error "scan reorder: no timing pin at the driver of $name"
    }
    set leaf_latencies($name) [get_property $pin arrival_max_rise]
  }
  return $leaf_latencies($name)
}

# Order the flops below one node of the tree, given as {path x y inst latency}
proc order_branch {items depth position_name} {
  upvar $position_name position
  set groups {}
  foreach item $items {
    set path [lindex $item 0]
    set key [expr {[llength $path] > $depth ? [lindex $path $depth] : ""}]
    dict lappend groups $key $item
  }
  set ranked [lmap {key members} $groups {
    list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 4 }]] / [llength $members]}] $key
  }]
  set order {}
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] {
    set key [lindex $entry 1]
    set members [dict get $groups $key]
    if {$key ne ""} {
      lappend order {*}[order_branch $members [expr {$depth + 1}] position]
      continue
    }

    # Walk the flops of one leaf, nearest first
    while {[llength $members]} {
      set index [nearest_index $members $position]
      set member [lindex $members $index]
      lappend order [lindex $member 3]
      set position [lrange $member 1 2]
      set members [lreplace $members $index $index]
    }
  }
  return $order
}

proc nearest_index {members position} {
  set best 0
  set best_distance -1
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] path x y
    set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# A lockup latch keeps its function when a repair swaps its threshold
# flavour or its drive
proc is_lockup {inst} {
  global lockup_master
  string match [regsub {x[0-9].*$} $lockup_master x*] [[$inst getMaster] getName]
}

# Map each chain element to the next, from the scan inputs of flops and
# lockup latches and the A pins of the scan_out gates
set next {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pin [$inst findITerm SI]
  } elseif {[is_lockup $inst]} {
    set pin [$inst findITerm D]
  } elseif {[string match scan_out_gate_* [$inst getName]]} {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  lassign [scan_driver $pin] kind driver
  set key [expr {$kind eq "port" ? $driver : [$driver getName]}]
  if {[dict exists $next $key]} {
    error "scan reorder: $key drives two chain elements"
  }
  dict set next $key $inst
}

# Reorder each chain between its ends and lockup latches
set moved 0
set freed {}
set links 0
set shared 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port ${scan_in_port}\[$chain\]
  set segments {}
  set segment {}
  set element [dict get $next $port]
  set count 0
  while {![string match scan_out_gate_* [$element getName]]} {
    if {[is_lockup $element]} {
      lappend segments $segment $element
      set segment {}
    } else {
      lappend segment $element
    }
    set element [dict get $next [$element getName]]
    if {[incr count] > 100000} {
      error "scan reorder: chain $chain does not end"
    }
  }

  # Keep the first flop, next to the scan input, and the last, which
  # stitching chose to end the chain
  lappend segments $segment ""
  set first [lindex $segments 0 0]
  set segments [lreplace $segments 0 0 [lrange [lindex $segments 0] 1 end]]
  set tail [expr {[llength $segments] - 2}]
  set last [lindex $segments $tail end]
  set segments [lreplace $segments $tail $tail [lrange [lindex $segments $tail] 0 end-1]]

  # Order each run of flops by the tree. The flop ahead of a lockup latch
  # stays too, because a synchronizer's first stage must drive no latch.
  set order [list $first]
  set position [reorder_centre $first]
  foreach {flops latch} $segments {
    set before_latch {}
    if {$latch ne "" && [llength $flops]} {
      set before_latch [lindex $flops end]
      set flops [lrange $flops 0 end-1]
    }
    set items [lmap flop $flops {
      set clock_net [[$flop findITerm CLK] getNet]
      list [tree_path [$flop findITerm CLK]] {*}[reorder_centre $flop] $flop [leaf_latency $clock_net]
    }]
    lappend order {*}[order_branch $items 0 position]
    if {$latch ne ""} {
      lappend order {*}$before_latch $latch
    }
  }
  lappend order $last

  # Connect each element to the output of the one before it. The first keeps
  # its scan input as it stands, through the port buffer at the pin.
  set net [[$first findITerm [expr {[is_lockup $first] ? "D" : "SI"}]] getNet]
  set previous_leaf ""
  foreach element $order {
    if {[is_lockup $element]} {
      set pin [$element findITerm D]
    } else {
      set pin [$element findITerm SI]
    }
    if {[$pin getNet] ne $net} {
      lappend freed [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
      incr moved
    }
    if {[is_lockup $element]} {
      set net [[$element findITerm Q] getNet]
      set previous_leaf ""
    } else {
      set leaf [[$element findITerm CLK] getNet]
      incr links
      if {$leaf eq $previous_leaf} {
        incr shared
      }
      set previous_leaf $leaf
      set net [[$element findITerm QN] getNet]
    }
  }
  set gate [$block findInst scan_out_gate_$chain]
  lassign [scan_driver [$gate findITerm A]] kind driver
  if {$kind ne "inst" || $driver ne $last} {
    error "scan reorder: chain $chain no longer ends on [$last getName]"
  }
}

# Remove the buffers and inverters that drove scan inputs alone and now
# drive nothing
set removed 0
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan reorder: $moved scan inputs moved, $shared of $links links share a leaf, $removed idle buffers and inverters removed"

# Give each long link its own buffer at the flop that drives it. A link
# between two leaves can run far, and its scan input then loads the flop's
# functional net with the whole wire: on run 45's tree a link of 140 um from
# the alert register put 40 fF on that register's output and cost the alert
# port 80 ps. A link whose net drives nothing else keeps its wire.
set link_master [[ord::get_db] findMaster $scan_link_buffer_master]
set link_span [expr {round($scan_link_span * [$block getDbUnitsPerMicron])}]
set link_buffers 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set pin [$inst findITerm SI]
  } elseif {[is_lockup $inst]} {
    set pin [$inst findITerm D]
  } else {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $pin} {
      incr others
    }
  }
  if {!$others} continue
  lassign [reorder_centre $inst] x y
  lassign [reorder_centre [$driver getInst]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $link_span} continue
  set buffer [odb::dbInst_create $block $link_master scan_link_$link_buffers]
  set link_net [odb::dbNet_create $block scan_link_net_$link_buffers]
  $pin disconnect
  $pin connect $link_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link_net
  $buffer setLocation [expr {$driver_x - [[$buffer getBBox] getDX] / 2}] $driver_y
  $buffer setPlacementStatus PLACED
  incr link_buffers
}
puts "scan reorder: $link_buffers links over $scan_link_span um buffered at their driver"
