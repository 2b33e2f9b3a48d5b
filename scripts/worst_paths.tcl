# Worst paths of one mode and corner

source flow/settings.tcl

proc fail {text} {
  puts "worst paths: FAIL, $text"
  exit 1
}

# Take the session's inputs
foreach name {PATHS_MODE PATHS_CORNER PATHS_CHECK PATHS_LAYOUT PATHS_PARASITICS PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set layout $::env(PATHS_LAYOUT)
set parasitics $::env(PATHS_PARASITICS)
set out_dir $::env(PATHS_OUT)
set mode_files [dict create func $sdc_file shift $shift_sdc_file]
if {![dict exists $mode_files $mode]} {
  fail "no constraints for mode $mode"
}
if {$corner ni {SS TT FF}} {
  fail "no libraries for corner $corner"
}
set delay_kinds [dict create setup max hold min]
if {![dict exists $delay_kinds $check]} {
  fail "the check $check is neither setup nor hold"
}
set delay_kind [dict get $delay_kinds $check]
foreach path [list $layout $parasitics] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
file mkdir $out_dir
foreach old [glob -nocomplain -directory $out_dir *.rpt *.json *.tsv] {
  file delete $old
}

# Read one corner's libraries, so that no clock latency or delay of another
# corner mixes into the paths
set stage_corners [list $corner]
set stage_modes [list $mode [dict get $mode_files $mode]]
source flow/libraries.tcl

# Read the layout. The open timer cannot read the router's database, so the
# DEF that the stage writes beside it is read instead.
puts "worst paths: $mode at $corner, $check, on $layout"
read_def $layout

# Read the parasitics before the constraints. The port budgets refer to the
# register whose clock arrives nearest the mean, and that register is chosen
# when the SDC is read, on the clock arrivals of that moment.
proc read_parasitics {path} {
  tee -quiet -variable messages [list read_spef $path]
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
      fail "$path does not read cleanly: $line"
    }
  }
}
read_parasitics $parasitics
puts "worst paths: read $parasitics"

# Take the test enable of every clock gate as unknown in the shift mode. The
# open timer reads a gate's output as constant once its test enable is held
# at 1, so every register behind a unit or bank gate would go untimed. The
# gate's clock arcs stay as they are, and its enable gets the checks that it
# has in the functional mode.
if {$mode eq "shift"} {
  set test_enables {}
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend test_enables $pin
      dict set test_enable_names [get_full_name $pin] 1
    }
  }
  if {![llength $test_enables]} {
    fail "found no clock gate test enable in $layout"
  }
  suppress_message STA 1521
  set_logic_dc $test_enables
  puts "worst paths: test enables of [llength $test_enables] clock gates taken as unknown"

  # Leave those test enables out of the constraint check. The case analysis
  # at scan_en gives them no arrival, so the timer lists them as endpoints
  # without a path. The check is read from the timer directly, because the
  # constraint check already redirects the report.
  rename check_setup timer_check_setup
  proc check_setup {args} {
    global test_enable_names
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
      set objects {}
      foreach name [lrange $error 1 end] {
        if {![dict exists $test_enable_names $name]} {
          lappend objects $name
        }
      }
      if {[llength $objects]} {
        puts [lindex $error 0]
        foreach name $objects {
          puts "  $name"
        }
      }
    }
  }
}

# Read the constraints as the stages after the tree do
set ::clock_tree_built 1
source flow/constraints.tcl

# Silence the timer's note that clk and pclk share no common period, which it
# gives for a core period of 1,111 ps. The note would land in every report
# written to a file and spoil the JSON, and the crossings are bounded by
# set_max_delay in any case.
suppress_message STA 1010

# Read the parasitics again, because the port loads set after the first read
# are not timed until then
read_parasitics $parasitics

# Check that every driver with a load has parasitics. Outputs that drive
# nothing (unread SRAM bits, spare adder outputs) have none in any SPEF.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && $net ne "NULL" &&
      [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  fail "[llength $loaded] loaded drivers lack parasitics and $partial lack some in $parasitics, first [lindex $loaded 0]"
}
puts "worst paths: every loaded driver annotated from $parasitics ($unannotated drive nothing)"

# Note the session and its worst slacks
set session [open $out_dir/session.tsv w]
foreach {key value} [list mode $mode corner $corner check $check layout $layout parasitics $parasitics \
                       sram $sram_master monitor $monitor_master \
                       setup_ps [format %.3f [worst_slack -max]] hold_ps [format %.3f [worst_slack -min]]] {
  puts $session "$key\t$value"
}
foreach clock [get_clocks *] {
  puts $session "period_[get_name $clock]_ps\t[get_property $clock period]"
}
close $session
puts "worst paths: worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Find the macro pins
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
set monitors [get_cells -quiet -filter "ref_name == $monitor_master" *]
if {[llength $srams] == 0 || [llength $monitors] == 0} {
  fail "found [llength $srams] SRAMs and [llength $monitors] monitors in $layout"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set monitor_inputs [get_pins -of_objects $monitors -filter "direction == input"]
set monitor_outputs [get_pins -of_objects $monitors -filter "direction == output"]

# Note the start, end and slack of each path found. A later search frees
# the paths that an earlier one found, so nothing else is kept.
proc path_list {path_ends} {
  lmap path_end $path_ends {
    list [get_property $path_end startpoint] [get_property $path_end endpoint] [get_property $path_end slack]
  }
}

# Write each path's full text and its points. Each path is reported again
# between its own start and end pins, and its slack must come back the same.
set text [open $out_dir/paths.rpt w]
close $text
proc write_paths {selection paths} {
  global delay_kind out_dir
  set index 0
  foreach path $paths {
    lassign $path start end slack
    incr index
    set route [list -path_delay $delay_kind -through $start -to $end]
    set base $out_dir/${selection}_$index
    report_checks {*}$route -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.txt
    report_checks {*}$route -format json > $base.json
    set channel [open $base.txt]
    set body [read $channel]
    close $channel
    file delete $base.txt
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $body -> again]} {
      fail "no slack in the report of $selection $index"
    }
    if {abs($again - $slack) > 0.1} {
      fail "$selection $index reads $again ps between its pins, but $slack ps when found"
    }
    set text [open $out_dir/paths.rpt a]
    puts $text "=== $selection $index\n"
    puts $text $body
    close $text
    puts [format "worst paths: %-12s %d %8.1f ps  %s -> %s" $selection $index $slack \
      [get_full_name $start] [get_full_name $end]]
  }
  if {$index == 0} {
    fail "no $delay_kind path found for $selection"
  }
}

# Report the worst paths of the session
set path_ends [find_timing_paths -path_delay $delay_kind -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
write_paths worst [path_list [lrange $path_ends 0 4]]

# Report the worst path into and out of each macro class
foreach {selection way pins} [list sram_in -to $sram_inputs sram_out -through $sram_outputs \
                                   monitor_in -to $monitor_inputs monitor_out -through $monitor_outputs] {
  set path_ends [find_timing_paths -path_delay $delay_kind $way $pins -group_path_count 1 -sort_by_slack]
  write_paths $selection [path_list [lrange $path_ends 0 0]]
}

# List the setup endpoints within a fifth of the core period
if {$check eq "setup"} {
  set period [get_property [get_clocks clk] period]
  set near [open $out_dir/near.tsv w]
  puts $near "slack_ps\tstartpoint\tendpoint"
  set path_ends [find_timing_paths -path_delay max -slack_max [expr {0.2 * $period}] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path [path_list $path_ends] {
    lassign $path start end slack
    puts $near [format "%.1f\t%s\t%s" $slack [get_full_name $start] [get_full_name $end]]
  }
  close $near
  puts [format "worst paths: %d setup endpoints within %.1f ps" [llength $path_ends] [expr {0.2 * $period}]]
}

puts "worst paths: wrote $out_dir"
