# Block power at full load and idle

package require json

proc fail {text} {
  puts "block power: FAIL, $text"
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

proc number {value what} {
  if {![string is double -strict $value]} {
    fail "$what is '$value', not a number"
  }
  return $value
}

if {[llength $argv] != 4} {
  fail "usage: tclsh block_power.tcl SIGNOFF_DIR IDLE_POWER_DIR SRAM_MASTER MONITOR_MASTER"
}
lassign $argv run_dir idle_dir sram_master monitor_master

# Take the full-load figures of the sign-off run
if {[catch {json::json2dict [read_file [file join $run_dir report.json]]} report]} {
  fail "cannot parse [file join $run_dir report.json]: $report"
}
if {![dict exists $report figures]} {
  fail "[file join $run_dir report.json] has no figures"
}
set figures [dict get $report figures]
foreach key {power_mw macro_power_mw leakage_power_mw workload_ns} {
  if {![dict exists $figures $key]} {
    fail "the sign-off run in $run_dir has no figure $key, so it did not reach its power check"
  }
  set full($key) [number [dict get $figures $key] "the sign-off figure $key"]
}
puts [format "block power: sign-off run in %s, workload of %.0f ns, %.2f mW with %.2f mW in the macros" \
  $run_dir $full(workload_ns) $full(power_mw) $full(macro_power_mw)]

# Split the macros' share into their Liberty power and the stated power that
# sign-off adds to each instance on top of it
set table [split [string trimright [read_file [file join $run_dir power instances.tsv]] \n] \n]
set header [split [lindex $table 0] \t]
foreach column {instance cell total_w} {
  set index($column) [lsearch -exact $header $column]
  if {$index($column) < 0} {
    fail "power/instances.tsv has no column $column"
  }
}
set liberty(sram) 0.0
set liberty(monitor) 0.0
set count(sram) 0
set count(monitor) 0
set all_instances 0.0
set number 1
foreach line [lrange $table 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != [llength $header]} {
    fail "line $number of power/instances.tsv has [llength $fields] fields, the header [llength $header]"
  }
  set watts [number [lindex $fields $index(total_w)] "the power on line $number of power/instances.tsv"]
  set all_instances [expr {$all_instances + $watts}]
  set cell [lindex $fields $index(cell)]
  foreach {kind master} [list sram $sram_master monitor $monitor_master] {
    if {$cell eq $master} {
      set liberty($kind) [expr {$liberty($kind) + 1e3 * $watts}]
      incr count($kind)
    }
  }
}
if {!$count(sram) || $count(monitor) != 1} {
  fail "power/instances.tsv has $count(sram) instances of $sram_master and $count(monitor) of $monitor_master"
}
set cells_full [expr {$full(power_mw) - $full(macro_power_mw)}]
set stated [expr {$full(macro_power_mw) - $liberty(sram) - $liberty(monitor)}]
set unexplained [expr {$full(power_mw) - 1e3 * $all_instances - $stated}]
if {abs($unexplained) > 0.01} {
  fail [format "the instances add up to %.3f mW, which with %.3f mW of stated macro power leaves %.3f mW of the sign-off total unexplained" \
    [expr {1e3 * $all_instances}] $stated $unexplained]
}
puts [format "block power: full load, standard cells %.2f mW, %d SRAMs %.2f mW and the monitor %.2f mW from their Liberty views, %.2f mW of stated macro power added" \
  $cells_full $count(sram) $liberty(sram) $liberty(monitor) $stated]

# Take the idle window of the idle-power check
# The check must have run on the netlist that the sign-off run exported, or later.
set netlist [file join $run_dir layout final.v]
foreach window {busy idle} {
  set path [file join $idle_dir $window.power]
  if {![file readable $path]} {
    fail "cannot read $path, run the idle-power check first"
  }
  if {![file readable $netlist] || [file mtime $path] < [file mtime $netlist]} {
    fail "$path is older than $netlist, so it measured another layout"
  }
  set values [dict create]
  foreach line [split [read_file $path] \n] {
    if {[regexp {^(\S+) (.+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  foreach key {total_mw leakage_mw macro_total_mw} {
    if {![dict exists $values $key]} {
      fail "$path has no $key"
    }
    set check($window,$key) [number [dict get $values $key] "$key in $path"]
  }
}
set idle_total [expr {$check(idle,total_mw) + $check(idle,macro_total_mw)}]
puts [format "block power: idle, standard cells %.3f mW (leakage %.3f mW), SRAMs and monitor %.3f mW from their Liberty views" \
  $check(idle,total_mw) $check(idle,leakage_mw) $check(idle,macro_total_mw)]
puts [format "block power: the idle check's own busy window gives %.2f mW of standard-cell power, the sign-off run %.2f mW" \
  $check(busy,total_mw) $cells_full]

# Print the table
puts [format "block power: %-40s %10s %10s" "" "full load" "idle"]
puts [format "block power: %-40s %10.2f %10.3f" "standard cells (mW)" $cells_full $check(idle,total_mw)]
puts [format "block power: %-40s %10.2f %10.3f" "SRAMs and monitor, Liberty views (mW)" \
  [expr {$liberty(sram) + $liberty(monitor)}] $check(idle,macro_total_mw)]
puts [format "block power: %-40s %10.2f %10s" "stated macro power added by sign-off (mW)" $stated "-"]
puts [format "block power: %-40s %10.2f %10.3f" "block (mW)" $full(power_mw) $idle_total]
