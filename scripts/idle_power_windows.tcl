# Activity windows of the workload run

proc fail {text} {
  puts "windows: FAIL, $text"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh idle_power_windows.tcl RUN.log OUT_DIR PERIOD_NS"
}
lassign $argv log_path out_dir period_ns
if {![string is double -strict $period_ns]} {
  fail "the period $period_ns is not a number"
}
if {![file readable $log_path]} {
  fail "cannot read $log_path"
}
set channel [open $log_path]
set lines [split [read $channel] \n]
close $channel

# Read the clock, the figures and the verdict of the run
set figures [dict create]
set verdict ""
set run_period ""
foreach line $lines {
  if {[regexp {^run workload: clk (\S+) ns} $line -> value]} {
    set run_period $value
  } elseif {[regexp {^FIGURE (\S+) (\S+)\s*$} $line -> name value]} {
    if {[dict exists $figures $name]} {
      fail "$log_path prints $name twice"
    }
    dict set figures $name $value
  } elseif {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
    set verdict $word
  }
}
if {$verdict ne "PASS"} {
  set errors [lsearch -all -inline -regexp $lines {^ERROR|BENCH FAIL}]
  fail "the workload run did not pass, so its activity is not the workload's: [join [lrange $errors 0 2] {; }]"
}
if {![string is double -strict $run_period]} {
  fail "$log_path does not give the period of clk"
}
if {abs($run_period - $period_ns) > 0.0005} {
  fail "the workload ran with clk at $run_period ns, not at $period_ns ns"
}
puts "windows: workload run with clk at $run_period ns"
foreach name {busy_start_ns busy_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $figures $name]} {
    fail "$log_path does not print FIGURE $name"
  }
  if {![string is double -strict [dict get $figures $name]]} {
    fail "FIGURE $name is [dict get $figures $name], not a number"
  }
  set $name [dict get $figures $name]
}
if {!($busy_start_ns < $busy_end_ns && $busy_end_ns <= $idle_start_ns && $idle_start_ns < $idle_end_ns)} {
  fail "the windows are out of order: busy $busy_start_ns to $busy_end_ns ns, idle $idle_start_ns to $idle_end_ns ns"
}

# Write the plusargs of each window
file mkdir $out_dir
foreach window {busy idle} from [list $busy_start_ns $idle_start_ns] to [list $busy_end_ns $idle_end_ns] {
  set channel [open [file join $out_dir $window.args] w]
  puts $channel "+dump_from_ns=$from +dump_to_ns=$to +dump_file=[file join $out_dir $window.vcd]"
  close $channel
  puts "windows: $window from $from to $to ns"
}
