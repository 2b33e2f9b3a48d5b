# Worst slack of each port group of the flat block, at one corner, with the
# port budgets counted from the mean clock arrival at the block's registers,
# as the views check's test top counts them

proc fail {text} {
  puts "port timing: FAIL, $text"
  exit 1
}

foreach name {PORTS_CORNER PORTS_VIEWS PORTS_FLAT PORTS_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PORTS_CORNER)
set views $::env(PORTS_VIEWS)
set flat_figures $::env(PORTS_FLAT)
set core_period $::env(PORTS_PERIOD_PS)
if {![string is double -strict $core_period] || $core_period <= 0} {
  fail "PORTS_PERIOD_PS is $core_period, not a period in ps"
}
if {[catch {source flow/settings.tcl} why]} {
  fail "flow/settings.tcl: $why"
}
set libs [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
set netlist $views/$design.v
set parasitics $views/${design}_$corner.spef
foreach path [concat [list $tech_lef $sram_lef $monitor_lef $netlist $parasitics $flat_figures] $cell_lefs $libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Take the mean clock arrivals that the views check measured on the same block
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
read_lef $sram_lef
read_lef $monitor_lef
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $parasitics
source scripts/views_top.sdc
puts "port timing: $design at $corner, clk period $core_period ps, mean arrival of clk $clock_insertion(clk) ps and of pclk $clock_insertion(pclk) ps"

# One row a group: {name direction patterns}
set groups {
  {engine_in input {eng*_valid eng*_type* eng*_data*}}
  {engine_ready output {eng*_ready}}
  {flt_ready input {flt_ready}}
  {flt_out output {flt_valid flt_data*}}
  {mon_alert output {mon_alert}}
  {apb_in input {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
  {apb_out output {apb_prdata* apb_pready apb_pslverr}}
  {scan_in input {scan_in*}}
}
foreach group $groups {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no port matches $patterns"
  }
  set slacks {}
  foreach delay {max min} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      fail "$name has no $delay path"
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts "port timing: $corner $name [llength $ports] ports setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
puts "port timing: PASS"
