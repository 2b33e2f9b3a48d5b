# Clock insertion delay at one corner

package require json

proc fail {text} {
  puts "clock insertion: FAIL, $text"
  exit 1
}

foreach name {INSERTION_CORNER INSERTION_DEF INSERTION_RUN INSERTION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(INSERTION_CORNER)
set layout $::env(INSERTION_DEF)
set run_dir $::env(INSERTION_RUN)
if {$corner ni {SS TT FF}} {
  fail "the corner $corner is none of SS, TT and FF"
}
source flow/settings.tcl
set measured [file join $run_dir layout final.def]
set parasitics [file join $run_dir parasitics $corner.spef]
set report [file join $run_dir report.json]
set libs [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
foreach path [concat [list $layout $measured $parasitics $report $sdc_file $tech_lef $sram_lef $monitor_lef] $cell_lefs $libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Check that the sign-off run extracted this layout
if {[file size $measured] != [file size $layout] || [catch {exec cmp -s $measured $layout}]} {
  fail "the sign-off run in $run_dir measured another layout than $layout"
}
puts "clock insertion: $corner corner, layout $layout, parasitics $parasitics"

# Read the layout with its parasitics and the functional constraints
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $monitor_lef
foreach lib $libs {
  read_liberty $lib
}
read_def $layout
read_spef $parasitics
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Print the timer's own summary, which also brings the arrival times up to date
report_clock_latency -clock [all_clocks]

# Take each clock pin midway between its early and late arrival of the rising
# edge. The 5% derate of the constraints cancels out there, and the port
# budgets are referred to the same figure.
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      fail "no clock reaches [get_full_name $pin]"
    }
    lappend times [expr {1e12 * [$path arrival]}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc summary {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  format "%d pins, min %.1f ps, max %.1f ps, mean %.1f ps" $count \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean
}

# Read the sign-off run's mean arrival of each clock
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

# Sort the clock pins of every edge-triggered register into flops, SRAMs and the monitor
set out [open $::env(INSERTION_OUT) w]
set macro_pins 0
foreach clock {clk pclk} {
  set group(registers) {}
  set group(srams) {}
  set group(monitor) {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set time [insertion $pin]
    if {[$master getName] eq $sram_master} {
      lappend group(srams) $time
      puts $out [format "%s %s sram %s %.1f" $corner $clock [get_full_name $pin] $time]
    } elseif {[$master getName] eq $monitor_master} {
      lappend group(monitor) $time
    } elseif {[$master isBlock]} {
      fail "[get_full_name $pin] is the clock pin of the macro [$master getName], which is neither SRAM nor monitor"
    } else {
      lappend group(registers) $time
    }
  }
  if {![llength $group(registers)]} {
    fail "$clock reaches no register"
  }
  incr macro_pins [expr {[llength $group(srams)] + [llength $group(monitor)]}]

  # Print each group with the sign-off run's mean for the same registers
  set key clock_arrival_${clock}_func_${corner}_ns
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    fail "$report has no figure $key"
  }
  foreach name {registers srams monitor} {
    if {![llength $group($name)]} continue
    set line [format "%s %s %s %s" $corner $clock $name [summary $group($name)]]
    puts $out $line
    puts "clock insertion: $line"
  }
  set line [format "%s %s sign-off mean %.1f ps" $corner $clock [expr {1e3 * [dict get $figures $key]}]]
  puts $out $line
  puts "clock insertion: $line"
}
close $out
if {!$macro_pins} {
  fail "no clock reaches an SRAM or the monitor"
}
