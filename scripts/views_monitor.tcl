# Monitor views against the power team's figures

package require json

set passed 0
set failed 0
proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "views monitor: $item PASS ($detail)"
  } else {
    incr failed
    puts "views monitor: $item FAIL ($detail)"
  }
}

proc cannot_run {why} {
  puts "views monitor: cannot run: $why"
  puts "views monitor: 0 passed, 1 failed"
  exit 1
}

# Figures of the specification, in um, fF, ps and mW
set size {14.0 10.0}
set pin_layer M4
set blocked_layers {M1 M2 M3 M4}
set clock_capacitance 4.0
set setup_time 100.0
set hold_time 30.0
set clock_to_output 240.0
set power_mw 0.4
set inputs [concat enable [lmap bit {7 6 5 4 3 2 1 0} { string cat threshold\[$bit\] }]]
set outputs [concat [lmap bit {9 8 7 6 5 4 3 2 1 0} { string cat code\[$bit\] }] alert]

foreach name {VIEWS_MONITOR_LEF VIEWS_MONITOR_LIB VIEWS_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
if {[catch {source flow/settings.tcl} why]} {
  cannot_run "flow/settings.tcl: $why"
}
set abstract $::env(VIEWS_MONITOR_LEF)
set lib $::env(VIEWS_MONITOR_LIB)
set period $::env(VIEWS_PERIOD_PS)
if {![string is double -strict $period] || $period <= 0} {
  cannot_run "VIEWS_PERIOD_PS is $period, not a period in ps"
}
foreach path [list $tech_lef $abstract $lib] {
  if {![file readable $path]} {
    cannot_run "cannot read $path"
  }
}
puts "views monitor: [file tail $abstract] and [file tail $lib], clk period $period ps"

# Read the abstract
read_lef $tech_lef
if {[catch {read_lef $abstract} why]} {
  cannot_run "$abstract: $why"
}
set db [ord::get_db]
set master [$db findMaster $monitor_master]
if {$master eq "NULL"} {
  cannot_run "$abstract defines no macro $monitor_master"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
result size [expr {abs($width - [lindex $size 0]) < 0.001 && abs($height - [lindex $size 1]) < 0.001}] \
  [format "%.3f x %.3f um, specified %.0f x %.0f um" $width $height {*}$size]

# Check that every signal pin lies on M4 at the west edge
set faults {}
set names {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies "$name [$mterm getSigType]"
    continue
  }
  lappend names $name
  set direction [string tolower [$mterm getIoType]]
  set wanted [expr {$name in $outputs ? "output" : "input"}]
  if {$direction ne $wanted} {
    lappend faults "$name is $direction"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
      if {$layer_name ne $pin_layer || [$box xMin] > 0} {
        lappend faults "$name has a shape on $layer_name at x [expr {[$box xMin] / double($dbu)}] um"
      }
    }
  }
}
set wanted_names [concat clk $inputs $outputs]
set missing [lmap name $wanted_names { expr {$name in $names ? [continue] : $name} }]
set extra [lmap name $names { expr {$name in $wanted_names ? [continue] : $name} }]
result pins [expr {![llength $faults] && ![llength $missing] && ![llength $extra]}] \
  "[llength $names] signal pins on $pin_layer at the west edge, [llength $missing] missing, [llength $extra] extra, [llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"
result supply [expr {"VDD POWER" in $supplies && "VSS GROUND" in $supplies}] "supply pins {[join $supplies {, }]}"

# Check that the obstruction closes M1 to M4 over the whole cell
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0 &&
      [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
set open [lmap layer $blocked_layers { expr {$layer in $blocked ? [continue] : $layer} }]
result obstruction [expr {![llength $open]}] "whole cell blocked on {[lsort -unique $blocked]}, open on {$open}"

# Read the corner's view around a top that holds only the monitor
if {[catch {read_liberty $lib} why]} {
  cannot_run "$lib: $why"
}
set library [get_libs -quiet [file rootname [file tail $lib]]]
if {$library eq ""} {
  cannot_run "$lib does not name its library after its file"
}
set scene [get_name $library]
set top_file [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "monitor_top.v"}]
set channel [open $top_file w]
puts $channel "module monitor_top (input clk, input enable, input \[7:0\] threshold, output \[9:0\] code, output alert);"
puts $channel "  $monitor_master u_monitor (.clk(clk), .enable(enable), .threshold(threshold), .code(code), .alert(alert));"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design monitor_top
create_clock -name clk -period $period [get_ports clk]
set_input_delay 0 -clock clk [get_ports {enable threshold*}]
set_output_delay 0 -clock clk [get_ports {code* alert}]

# Collect the paths at a port as {edge analysis arrival required}, in ps
proc port_paths {port} {
  set found {}
  foreach vertex [[sta::get_port_pin [get_ports $port]] vertices] {
    foreach edge {rise fall} {
      foreach analysis {min max} {
        set paths [$vertex path_iterator $edge $analysis]
        while {[$paths has_next]} {
          set path [$paths next]
          lappend found [list $edge $analysis [expr {1e12 * [$path arrival]}] [expr {1e12 * [$path required]}]]
        }
        $paths finish
      }
    }
  }
  return $found
}

# Check the corner's figures through the timer
sta::find_requireds
set setups {}
set holds {}
set delays {}
foreach port $inputs {
  foreach path [port_paths $port] {
    lassign $path edge analysis arrival required
    if {$analysis eq "max"} {
      lappend setups [expr {$period - $required}]
    } else {
      lappend holds $required
    }
  }
}
foreach port $outputs {
  foreach path [port_paths $port] {
    lassign $path edge analysis arrival required
    lappend delays $arrival
  }
}
foreach {item values wanted count} [list setup $setups $setup_time 18 hold $holds $hold_time 18 clock_to_output $delays $clock_to_output 44] {
  if {[llength $values] != $count} {
    result "$scene $item" 0 "[llength $values] arcs timed, wanted $count"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  result "$scene $item" [expr {abs($low - $wanted) < 0.01 && abs($high - $wanted) < 0.01}] \
    [format "%.2f to %.2f ps over %d arcs, specified %.0f ps" $low $high $count $wanted]
}

# Check the clock pin and the power drawn from the core supply
set clock_pin [get_lib_pins -quiet $scene/$monitor_master/clk]
if {$clock_pin eq ""} {
  result "$scene clock_pin" 0 "no clk pin in $scene"
} else {
  set capacitance [get_property $clock_pin capacitance]
  set is_clock [get_property $clock_pin is_clock]
  result "$scene clock_pin" [expr {$is_clock && abs($capacitance - $clock_capacitance) < 0.001}] \
    "clock $is_clock, $capacitance fF, specified $clock_capacitance fF"
}
sta::redirect_string_begin
report_power -format json
set text [sta::redirect_string_end]
if {[catch {json::json2dict $text} report] || ![dict exists $report Total leakage]} {
  result "$scene power" 0 "cannot read the power report: [string range $text 0 200]"
} else {
  set leakage [expr {1e3 * [dict get $report Total leakage]}]
  set total [expr {1e3 * [dict get $report Total total]}]
  result "$scene power" [expr {abs($leakage - $power_mw) < 1e-6 && abs($total - $power_mw) < 1e-6}] \
    [format "%.4f mW leakage, %.4f mW in all, specified %.1f mW" $leakage $total $power_mw]
}

puts "views monitor: $passed passed, $failed failed"
puts "views monitor: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
