# Port timing of the block, flat or from its model

proc fail {text} {
  puts "views timing: FAIL, $text"
  exit 1
}

foreach name {VIEWS_SIDE VIEWS_CORNER VIEWS_DIR VIEWS_OUT VIEWS_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set core_period $::env(VIEWS_PERIOD_PS)
if {$side ni {flat model}} {
  fail "VIEWS_SIDE is $side, not flat or model"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  fail "VIEWS_PERIOD_PS is $core_period, not a period in ps"
}
if {[catch {source flow/settings.tcl} why]} {
  fail "flow/settings.tcl: $why"
}
set libs [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
set block_netlist $views/$design.v
set parasitics $views/${design}_$corner.spef
set model $views/${design}_$corner.lib
set abstract $views/$design.lef
set flat_figures [expr {[info exists ::env(VIEWS_FLAT)] ? $::env(VIEWS_FLAT) : ""}]
set needed [expr {$side eq "flat" ? [list $block_netlist $parasitics $sdc_file] : [list $block_netlist $model $abstract $flat_figures]}]
foreach path [concat [list $tech_lef] $cell_lefs $libs $needed] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the flat block with its extracted wires and the project constraints
if {$side eq "flat"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  read_lef $monitor_lef
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $block_netlist
  link_design $design
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc_file
  puts "views timing: flat $design at $corner, [file tail $block_netlist] with [file tail $parasitics] and [file tail $sdc_file]"
}

# Read the model in a top of its own, at the grade's core period, with the
# budgets taken from the mean clock arrival that the flat block measured
if {$side eq "model"} {
  set channel [open $flat_figures]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "insertion"} {
      set clock_insertion([lindex $line 1]) [lindex $line end]
    }
  }
  close $channel
  if {![info exists clock_insertion(clk)] || ![info exists clock_insertion(pclk)]} {
    fail "$flat_figures gives no mean clock arrival"
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $abstract
  foreach lib [cell_libs $corner] {
    read_liberty $lib
  }
  read_liberty $model

  # Write the top with the ports of the block's netlist
  set declarations {}
  set connections {}
  set channel [open $block_netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name"
      lappend connections "    .$name\($name\)"
    } elseif {[regexp {^\s*(wire|\w+_ASAP7_\w+|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} {
    fail "$block_netlist declares no ports"
  }
  set top_file [file rootname $::env(VIEWS_OUT)].v
  set channel [open $top_file w]
  puts $channel "module ${design}_top ("
  puts $channel [join $declarations ",\n"]
  puts $channel ");"
  puts $channel "  $design u_block ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $top_file
  link_design ${design}_top
  source scripts/views_top.sdc
  puts "views timing: model [file tail $model] in a top with the [llength $declarations] port declarations of [file tail $block_netlist]"
}

# Report the worst slacks and read the clock periods
set periods {}
foreach clock {clk pclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "no clock $clock"
  }
  dict set periods $clock [get_property [get_clocks $clock] period]
}
if {abs([dict get $periods clk] - $core_period) > 0.01} {
  fail "clk has a period of [dict get $periods clk] ps, not the grade's $core_period ps"
}
puts [format "views timing: %s at %s, clk period %.1f ps, pclk period %.1f ps" $side $corner [dict get $periods clk] [dict get $periods pclk]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Collect the paths at a pin as {edge analysis clock arrival required}, in ps
proc pin_paths {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach analysis {min max} {
        set paths [$vertex path_iterator $edge $analysis]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[llength $tag] < 4 || [lindex $tag 2] ni {^min ^max vmin vmax}} {
            fail "cannot read the path tag '$tag' at [get_full_name $pin]"
          }
          lappend found [list $edge $analysis [lindex $tag 3] [expr {1e12 * [$path arrival]}] [expr {1e12 * [$path required]}]]
        }
        $paths finish
      }
    }
  }
  return $found
}

# Give each input its setup and hold requirement at the pin, from the latest
# and earliest arrival that its checks allow, and each output its latest and
# earliest arrival. Times count from the clock edge at the clock port.
sta::find_requireds
set figures {}
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set period [expr {[string match apb_* $port] || $port in {presetn pclk} ? [dict get $periods pclk] : [dict get $periods clk]}]
  if {$port in {clk pclk}} continue
  sta::redirect_string_begin
  report_constant $object
  if {[regexp {case=([01])} [sta::redirect_string_end] -> value]} {
    lappend figures [list constant $port - - $value]
    continue
  }
  set net [get_nets -quiet $port]
  if {$direction eq "input" && ($net eq "" || [get_pins -quiet -of_objects $net -filter "direction == input"] eq "")} {
    lappend figures [list unloaded $port - - none]
    continue
  }
  set paths [pin_paths [sta::get_port_pin $object]]
  foreach edge {rise fall} {
    foreach analysis {max min} {
      set kind [expr {$direction eq "input" ? ($analysis eq "max" ? "setup" : "hold") : ($analysis eq "max" ? "late" : "early")}]
      set values {}
      foreach path $paths {
        lassign $path path_edge path_side clock arrival required
        if {$path_edge ne $edge || $path_side ne $analysis} continue
        if {$direction eq "input"} {
          if {abs($required) > 1e15} continue
          dict lappend values $clock [expr {$analysis eq "max" ? $period - $required : $required}]
        } else {
          dict lappend values $clock $arrival
        }
      }
      if {![dict size $values]} {
        lappend figures [list $kind $port $edge - none]
        continue
      }
      dict for {clock times} $values {
        set value [tcl::mathfunc::[expr {$kind eq "early" ? "min" : "max"}] {*}$times]
        lappend figures [list $kind $port $edge $clock [format %.2f $value]]
        incr timed
      }
    }
  }
}
puts "views timing: [llength [get_ports *]] ports, $timed port figures timed"

# Take the capacitance that each clock port drives, wires and pins together,
# and each clock's period
foreach clock {clk pclk} {
  lappend figures [list period $clock - - [format %.1f [dict get $periods $clock]]]
  set net [get_nets -quiet $clock]
  if {$net eq ""} {
    fail "the clock port $clock drives no net"
  }
  lappend figures [list capacitance $clock max - [format %.3f [expr {[$net capacitance [sta::cmd_scene] max] / 1e-15}]]]
}

# Write the mean clock arrival at the registers for the model's budgets
if {$side eq "flat"} {
  foreach clock {clk pclk} {
    set mean [mean_clock_arrival $clock]
    puts [format "views timing: %s, mean arrival of %s at its registers %.1f ps" $corner $clock $mean]
    lappend figures [list insertion $clock - - [format %.2f $mean]]
  }
}

set channel [open $::env(VIEWS_OUT) w]
foreach line $figures {
  puts $channel $line
}
close $channel
puts "views timing: [llength $figures] figures written to $::env(VIEWS_OUT)"
