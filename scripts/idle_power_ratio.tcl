# Idle against full-load standard-cell power

proc fail {text} {
  puts "idle power: FAIL, $text"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc figures_of {path} {
  set figures [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^FIGURE (\S+) (\S+)\s*$} $line -> name value]} {
      dict set figures $name $value
    }
  }
  return $figures
}

if {[llength $argv] != 2} {
  fail "usage: tclsh idle_power_ratio.tcl LIMIT_PCT DIR"
}
lassign $argv limit_pct dir
if {![string is double -strict $limit_pct]} {
  fail "the limit $limit_pct is not a number"
}

# Check that the window runs repeat the workload run
set workload [figures_of [file join $dir run.log]]
set repeated [figures_of [file join $dir idle.log]]
foreach name {busy_start_ns busy_end_ns} {
  if {![dict exists $repeated $name] || ![dict exists $workload $name]
      || [dict get $repeated $name] != [dict get $workload $name]} {
    fail "the idle window run does not repeat $name of the workload run, so the windows may be misplaced"
  }
}
# Check that each dump spans its window
# The figures are rounded to the nanosecond, so the run may end up to 1 ns
# before the printed end of the window.
foreach window {busy idle} {
  set start [dict get $workload ${window}_start_ns]
  set end [dict get $workload ${window}_end_ns]
  set spanned 0
  foreach line [read_lines [file join $dir $window.log]] {
    if {[regexp {^activity: dumped from (\S+) to (\S+) ns} $line -> from to]
        && abs($from - $start) < 0.01 && $to >= $end - 1.0} {
      set spanned 1
    }
  }
  if {!$spanned} {
    fail "the $window window run did not dump $start to $end ns"
  }
}

# Read the power of each window
foreach window {busy idle} {
  set values [dict create]
  foreach line [read_lines [file join $dir $window.power]] {
    if {$line eq ""} continue
    if {![regexp {^(\S+) (.+)$} $line -> key value]} {
      fail "cannot read the line '$line' of $window.power"
    }
    dict set values $key $value
  }
  foreach key {total_mw leakage_mw macro_total_mw annotated_pct parasitics} {
    if {![dict exists $values $key]} {
      fail "$window.power has no $key"
    }
  }
  set power($window) [dict get $values total_mw]
  if {![string is double -strict $power($window)] || $power($window) <= 0} {
    fail "the $window standard-cell power is $power($window)"
  }
  puts [format "idle power: %s window %s to %s ns, standard cells %.4f mW (leakage %.4f mW), macros %.4f mW left out, %s%% of pins annotated, parasitics %s" \
    $window [dict get $workload ${window}_start_ns] [dict get $workload ${window}_end_ns] $power($window) \
    [dict get $values leakage_mw] [dict get $values macro_total_mw] [dict get $values annotated_pct] [dict get $values parasitics]]
}

# Compare idle with full load
set ratio_pct [expr {100.0 * $power(idle) / $power(busy)}]
set verdict [expr {$ratio_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "idle power: idle is %.2f%% of full load, limit %s%%" $ratio_pct $limit_pct]
puts "idle power: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
