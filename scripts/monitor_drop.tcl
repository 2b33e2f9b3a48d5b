# Static IR drop at the monitor

package require csv

proc fail {text} {
  puts "monitor drop: FAIL, $text"
  exit 1
}

if {[llength $argv] != 7} {
  fail "usage: tclsh monitor_drop.tcl LIMIT_PCT LIBERTY INSTANCE SIGNOFF_DIR POWER_NET GROUND_NET LAYOUT"
}
lassign $argv limit_pct liberty instance run_dir power_net ground_net layout
if {![string is double -strict $limit_pct]} {
  fail "the limit $limit_pct is not a number"
}
set measured [file join $run_dir layout final.def]
foreach path [list $liberty $layout $measured] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Check that the sign-off run measured this layout
# Dates do not tell, because the flow may write the same layout again.
set same [expr {[file size $measured] == [file size $layout]}]
set first [open $measured rb]
set second [open $layout rb]
while {$same && ![eof $first]} {
  set same [expr {[read $first 1048576] eq [read $second 1048576]}]
}
close $first
close $second
if {!$same} {
  fail "the sign-off run in $run_dir measured another layout than $layout"
}
puts "monitor drop: the sign-off run in $run_dir measured $layout"

# Take the supply of the corner from its library
set channel [open $liberty rb]
if {[string match *.gz $liberty]} {
  zlib push gunzip $channel
}
set supply ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*nom_voltage\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> supply]} break
}
close $channel
if {![string is double -strict $supply] || $supply <= 0} {
  fail "$liberty states no nom_voltage"
}
puts "monitor drop: supply $supply V from [file tail $liberty], limit $limit_pct% ([format %.2f [expr {10.0 * $limit_pct * $supply}]] mV)"

set verdict PASS
foreach net [list $power_net $ground_net] level [list $supply 0.0] {
  set path [file join $run_dir ir $net.voltage.csv]
  if {![file readable $path]} {
    fail "cannot read $path, so the sign-off run did not reach its IR check"
  }

  # Read the header, then every row
  set channel [open $path]
  if {[gets $channel header_line] < 0} {
    fail "$path is empty"
  }
  set header [lmap column [csv::split $header_line] { string trim $column }]
  foreach column {Instance Voltage} {
    set index($column) [lsearch -exact $header $column]
    if {$index($column) < 0} {
      fail "$path has no column $column in its header {$header}"
    }
  }
  set rows 0
  set found {}
  set worst_rail 0.0
  set highest -1e9
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [csv::split $line]
    if {[llength $fields] != [llength $header]} {
      fail "line $number of $path has [llength $fields] fields, the header [llength $header]"
    }
    set voltage [string trim [lindex $fields $index(Voltage)]]
    if {![string is double -strict $voltage]} {
      fail "line $number of $path has the voltage '$voltage'"
    }
    incr rows
    set worst_rail [expr {max($worst_rail, abs($voltage - $level))}]
    set highest [expr {max($highest, $voltage)}]
    set name [string map {\\ {}} [string trim [lindex $fields $index(Instance)]]]
    if {$name eq $instance} {
      lappend found [list $voltage $line]
    }
  }
  close $channel

  # A power node above the supply means the file was solved for another corner
  if {$level > 0 && $rows && $highest > $supply + 1e-6} {
    fail "$path holds $highest V, above the supply of $supply V, so it was solved for another corner"
  }
  if {![llength $found]} {
    fail "$path has no node of $instance among its $rows rows"
  }

  # Take the worst node of the instance on this rail
  set worst_drop -1.0
  foreach entry $found {
    lassign $entry voltage line
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_line $line
    }
  }
  set drop_pct [expr {100.0 * $worst_drop / $supply}]
  set rail_verdict [expr {$drop_pct <= $limit_pct ? "within" : "over"}]
  if {$rail_verdict eq "over"} {
    set verdict FAIL
  }
  puts [format "monitor drop: %s, %d nodes of %s among %d, worst %.3f mV (%.3f%%, %s the limit); whole rail worst %.3f mV" \
    $net [llength $found] $instance $rows [expr {1e3 * $worst_drop}] $drop_pct $rail_verdict [expr {1e3 * $worst_rail}]]
  puts "monitor drop: $net worst node: $worst_line"
}
puts "monitor drop: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
