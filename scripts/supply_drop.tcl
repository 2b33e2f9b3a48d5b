# Static drop of the block and the share left for the core

proc fail {text} {
  puts "supply drop: FAIL, $text"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {[llength $argv] != 6} {
  fail "usage: tclsh supply_drop.tcl RAIL_LIMIT_PCT MONITOR_LIMIT_PCT SIGNOFF_DIR INSTANCE POWER_NET GROUND_NET"
}
lassign $argv rail_limit_pct monitor_limit_pct run_dir instance power_net ground_net
foreach limit [list $rail_limit_pct $monitor_limit_pct] {
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "the limit $limit is not a positive number"
  }
}

# Take the supply from the solver's report of the power net
set report [read_file [file join $run_dir ir $power_net.log]]
if {![regexp {Supply voltage\s*:\s*(\S+)\s*V} $report -> supply] || ![string is double -strict $supply] || $supply <= 0} {
  fail "ir/$power_net.log gives no supply voltage"
}

foreach net [list $power_net $ground_net] {
  set level [expr {$net eq $power_net ? $supply : 0.0}]

  # Take the solver's worst drop on the rail, which it gives to three digits
  set report [read_file [file join $run_dir ir $net.log]]
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> solver_worst] || ![string is double -strict $solver_worst]} {
    fail "ir/$net.log gives no worst drop"
  }

  # Read the voltage at every instance, keeping the worst and the monitor's
  set path [file join $run_dir ir $net.voltage.csv]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set header [split [gets $channel] ,]
  if {[lindex $header 0] ne "Instance" || [lindex $header end] ne "Voltage"} {
    fail "$path does not start with an Instance column and end with a Voltage column"
  }
  set rows 0
  set worst 0.0
  set monitor {}
  while {[gets $channel line] >= 0} {
    set voltage [string range $line [string last , $line]+1 end]
    if {![string is double -strict $voltage]} {
      fail "line [expr {$rows + 2}] of $path has the voltage '$voltage'"
    }
    incr rows
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $worst} {
      set worst $drop
    }
    if {[string match "$instance,*" $line]} {
      lappend monitor $drop
    }
  }
  close $channel
  if {![llength $monitor]} {
    fail "$path has no node of $instance among its $rows rows"
  }
  # A grid node may drop more than any instance pin, so keep the solver's
  # figure where it lies beyond the rounding of its report
  if {$solver_worst > 1.01 * $worst} {
    set worst $solver_worst
  }
  set rail_drop($net) $worst
  set monitor_drop($net) [tcl::mathfunc::max {*}$monitor]
  puts [format "supply drop: %s, %d instance nodes, worst %.3f mV on the rail, %.3f mV at %s" \
    $net $rows [expr {1e3 * $rail_drop($net)}] [expr {1e3 * $monitor_drop($net)}] $instance]
}

# Print the block's drop against each limit and what is left for the core's grid
puts [format "supply drop: %-22s %10s %10s %10s %10s %14s" "" "limit mV" "block mV" "block %" "core mV" "core % supply"]
foreach net [list $power_net $ground_net] {
  foreach {where drop limit_pct} [list "$net rail" $rail_drop($net) $rail_limit_pct \
                                       "$net at $instance" $monitor_drop($net) $monitor_limit_pct] {
    set limit [expr {$supply * $limit_pct / 100.0}]
    set left [expr {$limit - $drop}]
    if {$left < 0} {
      fail [format "%s drops %.3f mV, over its limit of %.3f mV" $where [expr {1e3 * $drop}] [expr {1e3 * $limit}]]
    }
    puts [format "supply drop: %-22s %10.2f %10.2f %10.2f %10.2f %14.2f" $where [expr {1e3 * $limit}] \
      [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] [expr {1e3 * $left}] [expr {100.0 * $left / $supply}]]
  }
}
