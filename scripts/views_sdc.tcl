# Block constraints read back onto the block netlist

proc fail {text} {
  puts "views sdc: FAIL, $text"
  exit 1
}

foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_MODES VIEWS_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {source flow/settings.tcl} why]} {
  fail "flow/settings.tcl: $why"
}
set corner $::env(VIEWS_CORNER)
set block_netlist $::env(VIEWS_NETLIST)
set modes $::env(VIEWS_MODES)
if {[llength $modes] % 2} {
  fail "VIEWS_MODES must pair each mode with its file"
}
set core_period $::env(VIEWS_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
  fail "VIEWS_PERIOD_PS is $core_period, not a period in ps"
}
set libs [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
foreach path [concat [list $tech_lef $sram_lef $monitor_lef $block_netlist] $cell_lefs $libs [dict values $modes]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the netlist with the libraries of one corner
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
puts "views sdc: [file tail $block_netlist] linked with the $corner libraries"

# Read each mode's file and keep every warning
set faults 0
set periods [list func $core_period shift 10000]
foreach {mode file} $modes {
  set commands {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([a-z_]+)\M} $line -> command] && $command ni {current_design}} {
      dict incr commands $command
    }
  }
  close $channel
  if {![dict size $commands]} {
    puts "views sdc: $mode $file holds no commands"
    incr faults
    continue
  }
  set messages ""
  set stopped [catch {tee -quiet -variable messages [list read_sdc -mode $mode $file]} why]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) }]
  if {$stopped} {
    foreach warning [lsort -unique $warnings] {
      puts "views sdc: $mode $warning"
    }
    puts "views sdc: $mode $file FAIL, the reader stops: $why"
    incr faults
    continue
  }
  set summary [lmap command {create_clock set_input_delay set_output_delay set_load set_driving_cell set_max_delay set_false_path set_case_analysis set_timing_derate} {
    expr {[dict exists $commands $command] ? "[dict get $commands $command] $command" : [continue]}
  }]
  puts "views sdc: $mode [file tail $file]: [join $summary {, }]"
  foreach warning [lsort -unique $warnings] {
    puts "views sdc: $mode $warning"
  }
  set_mode $mode
  set clocks [lsort [lmap clock [get_clocks *] { get_full_name $clock }]]
  set period [expr {[llength [get_clocks -quiet clk]] ? [get_property [get_clocks clk] period] : "none"}]
  set wanted [expr {[dict exists $periods $mode] ? [dict get $periods $mode] : ""}]
  set period_ok [expr {$wanted eq "" || ([string is double -strict $period] && abs($period - $wanted) < 0.01)}]
  set verdict [expr {![llength $warnings] && $clocks eq {clk pclk} && $period_ok ? "PASS" : "FAIL"}]
  puts "views sdc: $mode at $corner $verdict ([llength $warnings] warnings, clocks {$clocks}, clk period $period ps[expr {$wanted ne "" ? ", wanted $wanted" : ""}])"
  if {$verdict ne "PASS"} {
    incr faults
  }
}
puts "views sdc: [expr {$faults ? "FAIL" : "PASS"}] at $corner"
exit [expr {$faults ? 1 : 0}]
