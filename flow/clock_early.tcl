# Early clock branches

# The tree builder balances every gate of clk against the others. The clone
# gates named in early_gates clock the ingress data path and the macros, and
# each is moved onto the net of clk's top tree that brings its loads nearest
# their offset from the mean arrival at SS, so that their inputs meet hold
# without delay cells.
set block [ord::get_db_block]

proc clock_arrival_at {pin {scene func_SS}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    error "early branches: no arrival of clk at [get_full_name $pin]"
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

# Collect the clock pins of the registers and macros behind a gate, those
# behind no other gate first, and the buffers between
proc gate_tree {gate} {
  set direct {}
  set sinks {}
  set buffers {}
  set nets [list [list [[$gate findITerm GCLK] getNet] 1]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net first
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        if {[string match BUF* $master]} {
          lappend buffers $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$first && [string match BUF* $master]}]]
          }
        }
      } else {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend sinks $pin
        if {$first} {
          lappend direct $pin
        }
      }
    }
  }
  list $direct $sinks $buffers
}

# Take the mean arrival of the gate's loads against clk's mean. The mean of
# some 20,000 registers is slow to take and a buffer on one branch hardly
# moves it, so each gate's tries share one.
proc sinks_offset {sinks mean {scene func_SS}} {
  set total 0.0
  set earliest ""
  set latest ""
  foreach pin $sinks {
    set arrival [clock_arrival_at $pin $scene]
    set total [expr {$total + $arrival}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  list [expr {$total / [llength $sinks] - $mean}] [expr {$earliest - $mean}] [expr {$latest - $mean}]
}

proc gate_position {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the nets of clk's top tree, above every gate, with their drivers
set top_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {[$output getNet] ne "NULL"} {
      lappend top_nets [list [$output getNet] $inst]
      lappend pending [$output getNet]
    }
  }
}

# Move each gate onto a net of the top tree, directly where one passes
# close by, else through a buffer of its own at that net's sink nearest the
# gate, so that the trunk keeps its load and the tree builder's balance
# holds for every other branch. The best few choices by their driver's
# arrival and a wire estimate are tried. A gate held to the port skew takes
# the choice that brings its registers earliest at FF, where hold binds,
# within the skew at both corners, because a branch with long wires gains
# less at FF than at SS. A gate of macros that take write data takes the one
# that brings them early_write_lead ahead of the registers that drive that
# data at FF, where the macros' hold binds; the branches of those registers
# differ from engine to engine, so no one target at SS serves them all. Any
# other gate takes the one nearest its target.
set units [$block getDbUnitsPerMicron]
set early_master [[ord::get_db] findMaster $early_buffer]
foreach {pattern target limit} $early_gates {
  set gates [lsearch -all -inline -glob -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}] $pattern]
  if {![llength $gates]} {
    error "early branches: no gate matches $pattern"
  }
  foreach gate [lmap entry $gates {lindex $entry 1}] {
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    set start_net [$clock_pin getNet]
    lassign [gate_tree $gate] direct sinks buffers

    # Aim the gate's own registers, those behind no further gate, where it
    # has any: the ingress port registers are held to the port skew
    if {[llength $direct]} {
      set sinks $direct
    }

    # Give the branch the strongest clock buffer throughout, for a sharp
    # edge and a short hold time at its registers
    set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
    foreach buffer $buffers {
      $buffer swapMaster $strongest
    }
    set mean [mean_clock_arrival clk func_SS]
    set mean_fast [mean_clock_arrival clk func_FF]
    set before [lindex [sinks_offset $sinks $mean] 0]

    # Find the registers that drive the write data of the gate's macros
    set write_pins {}
    foreach sink $sinks {
      set write_pins [concat $write_pins [get_pins -quiet [get_full_name [get_cells -of_objects $sink]]/$early_write_pins]]
    }
    set write_aim ""
    if {[llength $write_pins]} {
      set writer_clocks {}
      foreach writer [get_fanin -to $write_pins -flat -only_cells -startpoints_only] {
        set writer_clock [get_pins -quiet [get_full_name $writer]/CLK]
        if {![llength $writer_clock]} {
          error "early branches: [get_full_name $writer] drives the write data of $name and has no clock pin"
        }
        lappend writer_clocks $writer_clock
      }
      set writer_fast [lindex [sinks_offset $writer_clocks $mean_fast func_FF] 0]
      set write_aim [expr {$writer_fast - $early_write_lead}]
    }
    set wanted [expr {[clock_arrival_at [get_pins $name/CLK]] - ($before - $target)}]

    # Rank the choices, each net at its sink nearest the gate
    lassign [gate_position $gate] gate_x gate_y
    set ranked {}
    foreach entry $top_nets {
      lassign $entry net driver
      set tap [gate_position $driver]
      set tap_distance -1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [gate_position [$iterm getInst]] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$tap_distance < 0 || $distance < $tap_distance} {
          set tap [list $x $y]
          set tap_distance $distance
        }
      }
      set tap_um [expr {double($tap_distance) / $units}]
      set driven [clock_arrival_at [get_pins [$driver getName]/Y]]
      if {$tap_um <= $early_direct_um} {
        set guess [expr {$driven + $early_wire_ps_per_um * $tap_um}]
        lappend ranked [list [expr {abs($guess - $wanted)}] $net $tap direct]
      }
      set guess [expr {$driven + $early_buffer_ps + $early_wire_ps_per_um * $tap_um}]
      lappend ranked [list [expr {abs($guess - $wanted)}] $net $tap buffer]
    }

    # Try the best, and keep the one that serves the gate best
    set buffer [odb::dbInst_create $block $early_master early_clock_$name]
    set branch [odb::dbNet_create $block early_clock_${name}_out]
    $branch setSigType CLOCK
    [$buffer getFirstOutput] connect $branch
    set buffer_input [lindex [lsearch -all -inline -not -exact [lmap iterm [$buffer getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""] 0]
    set best ""
    set best_score ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$early_tries - 1}]] {
      lassign $entry guess net tap way
      $clock_pin disconnect
      $buffer_input disconnect
      if {$way eq "direct"} {
        $clock_pin connect $net
        set sizes [list ""]
      } else {
        $clock_pin connect $branch
        $buffer_input connect $net
        $buffer setLocation [lindex $tap 0] [lindex $tap 1]
        $buffer setPlacementStatus PLACED
        set sizes $early_buffers
      }
      foreach size $sizes {
        if {$size ne ""} {
          $buffer swapMaster [[ord::get_db] findMaster $size]
        }
        estimate_parasitics -placement
        lassign [sinks_offset $sinks $mean] offset earliest latest
        if {$limit > 0} {
          lassign [sinks_offset $sinks $mean_fast func_FF] fast fast_earliest fast_latest
          set score $fast
          if {$earliest < -$limit || $latest > $limit || $fast_earliest < -$limit || $fast_latest > $limit} {
            set score [expr {$score + 1000}]
          }
        } elseif {$write_aim ne ""} {
          lassign [sinks_offset $sinks $mean_fast func_FF] fast
          set score [expr {abs($fast - $write_aim)}]
        } else {
          set score [expr {abs($offset - $target)}]
        }
        if {$best eq "" || $score < $best_score} {
          set best [list $net $tap $way $size]
          set best_score $score
        }
      }
    }

    # Keep the best, and the buffer only where it serves
    lassign $best net tap way size
    $clock_pin disconnect
    $buffer_input disconnect
    if {$way eq "direct"} {
      $clock_pin connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
    } else {
      $clock_pin connect $branch
      $buffer_input connect $net
      $buffer setLocation [lindex $tap 0] [lindex $tap 1]
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set_dont_touch [list [get_cells [$buffer getName]] [get_nets [$branch getName]]]
    }
    estimate_parasitics -placement
    lassign [sinks_offset $sinks $mean] offset earliest latest
    lassign [sinks_offset $sinks $mean_fast func_FF] fast fast_earliest fast_latest
    if {$limit > 0 && ($earliest < -$limit || $latest > $limit || $fast_earliest < -$limit || $fast_latest > $limit)} {
      error [format "early branches: %s reaches its loads %.1f to %.1f ps from the mean at SS, outside %.1f" $name $earliest $latest $limit]
    }
    puts [format "early branches: %s from %s to %s on %s, %d loads %.1f ps from the mean at SS (%.1f to %.1f) and %.1f at FF, was %.1f, target %s" \
      $name [$start_net getName] [expr {$way eq "direct" ? "a direct tap" : "a $size"}] [$net getName] [llength $sinks] \
      $offset $earliest $latest $fast $before \
      [expr {$write_aim eq "" ? [format %.1f $target] : [format "%.1f at FF, %.1f ahead of the write data's registers" $write_aim $early_write_lead]}]]
  }
}
