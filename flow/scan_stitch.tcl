# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Follow a clock net back through buffers, inverters and clock gates to the
# port that drives it
proc clock_root {net} {
  global roots
  set start $net
  if {[info exists roots($start)]} {
    return $roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![is_flop $inst]} {
      set net [$clock_pin getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      break
    }
  }
  set roots($start) $root
  return $root
}

# Collect the scan flops with their clock domain and place. A synchronizer's
# first stage is known by its name in the wrapper, or by a D that comes from a
# flop of another domain through buffers and inverters at most.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan stitch: no clock port reaches [$inst getName]"
  }
  set first_stage [regexp "(^|\[./\])$sync_first_stage\$" [string map {\\ {}} [$inst getName]]]
  set source [[[$inst findITerm D] getNet] getFirstOutput]
  for {set depth 0} {$depth < 8 && $source ne "NULL" && ![is_flop [$source getInst]]} {incr depth} {
    set inputs [signal_inputs [$source getInst]]
    set source [expr {[llength $inputs] == 1 ? [[[lindex $inputs 0] getNet] getFirstOutput] : "NULL"}]
  }
  if {$source ne "NULL" && [is_flop [$source getInst]] &&
      [clock_root [[[$source getInst] findITerm CLK] getNet]] ne $domain} {
    set first_stage 1
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $domain $x $y $first_stage]
}

# Put the largest domain first, then cut the flops, sorted west to east within
# each domain, into chains of equal length
set domains {}
foreach flop $flops {
  dict lappend domains [lindex $flop 1] $flop
}
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
set sequence {}
foreach domain $order {
  lappend sequence {*}[lsort -integer -index 2 [dict get $domains $domain]]
}
set total [llength $sequence]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}

# Order the flops of one domain in a chain as a U: north up the west half of
# its stripe and back south down the east half, snaking across bands 2.7 um
# high, so that every chain starts and ends near the south edge
proc u_order {flops} {
  global dbu
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_x] / 2}]
  set band [expr {round(2.7 * $dbu)}]
  set result {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed [lmap flop $part {
      set row [expr {[lindex $flop 3] / $band}]
      set along [expr {$row % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      list [expr {$direction * $row}] [expr {$direction * $along}] $flop
    }]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend result [lindex $item 2]
    }
  }
  return $result
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Free the scan outputs from the tie cells that hold them low before stitching
set old_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm ${scan_out_port}\[$chain\]]
  if {$port eq "NULL"} {
    error "scan stitch: no port ${scan_out_port}\[$chain\]"
  }
  if {[$port getNet] ne "NULL"} {
    lappend old_nets [$port getNet]
    $port disconnect
  }
}
foreach net [lsort -unique $old_nets] {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
}

# Stitch each chain: scan in, flops with a lockup latch where the domain
# changes, a gate that passes the chain only while scan enable is high, so
# that scan_out is 0 in functional use and never shows a flop that reset does
# not clear, and a buffer at the port
set lockup [$db findMaster $lockup_master]
set out_gate [$db findMaster $scan_out_gate_master]
set out_buffer [$db findMaster $scan_out_buffer_master]
set scan_en_net [port_net $scan_en_port]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # Take the smaller domains first, so that every chain ends on a flop of the
  # largest one, whose clock times scan_out in the functional mode
  set members {}
  foreach domain [lreverse $order] {
    set part [lsearch -all -inline -index 1 [lindex $chains $chain] $domain]
    lappend members {*}[u_order $part]
  }

  # Start the chain on a flop of the largest domain too, whose clock times
  # scan_in. A chain that entered a pclk flop from scan_in would be timed
  # from the port's clk budget into pclk under the crossing bound, where the
  # shift mode's hold repair on the same link leaves it no room.
  set main_domain [lindex $order 0]
  if {[lindex $members 0 1] ne $main_domain} {
    set head [lsearch -exact -index 1 $members $main_domain]
    while {$head >= 0 && $head < [llength $members] && [lindex $members $head 4]} {
      incr head
    }
    if {$head >= 0 && $head < [llength $members] - 1} {
      set moved [lindex $members $head]
      set members [linsert [lreplace $members $head $head] 0 $moved]
    }
  }

  # Keep a synchronizer's first stage off the end of the chain, and end it on
  # a flop of the largest domain even when that domain's tail is all
  # synchronizers, so that scan_out never starts a crossing in functional mode
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && ([lindex $members $last 4] || [lindex $members $last 1] ne $main_domain)} {
    incr last -1
  }
  if {$last < [llength $members] - 1} {
    set moved [lindex $members $last]
    set members [linsert [lreplace $members $last $last] end $moved]
  }

  set net [port_net ${scan_in_port}\[$chain\]]
  set previous {}
  foreach flop $members {
    lassign $flop inst domain x y
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $net
      place_new $latch [expr {([lindex $previous 2] + $x) / 2}] [expr {([lindex $previous 3] + $y) / 2}]
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # Drive the scan output through the gate (the chain on A, scan enable on
  # B) and the buffer
  set port [$block findBTerm ${scan_out_port}\[$chain\]]
  set out_net [$block findNet [$port getName]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block [$port getName]]
  } else {
    set out_net [odb::dbNet_create $block ${scan_out_port}_$chain]
  }
  $port connect $out_net
  set gate [odb::dbInst_create $block $out_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_en_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate getFirstOutput] connect $gated_net
  place_new $gate [lindex $previous 2] [lindex $previous 3]
  set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$chain]
  [lindex [signal_inputs $buffer] 0] connect $gated_net
  [$buffer getFirstOutput] connect $out_net
  place_new $buffer [lindex $previous 2] [lindex $previous 3]
  puts "scan stitch: chain $chain has [llength $members] flops, [llength [lsearch -all -index 4 $members 1]] of them first synchronizer stages"
}

# Build a buffer tree for scan enable, level by level, splitting the loads in
# halves by place until each group fits one buffer in count and in span. A
# lone load goes up a level as it is, and the pin drives what is left when no
# two loads fit one group. The repairs pass by these nets, which case analysis
# holds constant, so the span alone keeps their slew within the limit.
proc split_groups {loads limit span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $limit && $spread_x + $spread_y <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]
}

set scan_en_net [port_net $scan_en_port]
set loads [lmap iterm [$scan_en_net getITerms] {
  list $iterm {*}[centre [$iterm getInst]]
}]
set tree_buffer [$db findMaster $scan_buffer_master]
set span [expr {round($scan_en_span * $dbu)}]
set buffers 0
set level 0
while {[llength [set groups [split_groups $loads $scan_en_fanout $span]]] > 1 && [llength $groups] < [llength $loads]} {
  set next {}
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $tree_buffer scan_en_buffer_${level}_$buffers]
    set net [odb::dbNet_create $block scan_en_buffer_${level}_${buffers}_out]
    [$buffer getFirstOutput] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set input [lindex [signal_inputs $buffer] 0]
    $input connect $scan_en_net
    place_new $buffer $x $y
    lappend next [list $input $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan stitch: $lockups lockup latches, scan enable tree of $buffers buffers in $level levels, [llength $loads] loads on the pin"
