# Block parasitics against the block netlist

proc fail {text} {
  puts "views spef: FAIL, $text"
  exit 1
}

foreach name {VIEWS_CORNER VIEWS_NETLIST VIEWS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {source flow/settings.tcl} why]} {
  fail "flow/settings.tcl: $why"
}
set corner $::env(VIEWS_CORNER)
set block_netlist $::env(VIEWS_NETLIST)
set parasitics $::env(VIEWS_SPEF)
set libs [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
foreach path [concat [list $tech_lef $sram_lef $monitor_lef $block_netlist $parasitics] $cell_lefs $libs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the netlist and the parasitics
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
if {[catch {tee -quiet -variable messages [list read_spef $parasitics]} why]} {
  fail "$parasitics stops: $why"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) }]
foreach warning [lrange $warnings 0 9] {
  puts "views spef: $warning"
}
set nets [llength [get_nets *]]
puts "views spef: [file tail $parasitics] read onto [file tail $block_netlist] with the $corner libraries, $nets nets, [llength $warnings] warnings"

# List the drivers whose nets have no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the annotation report:\n[string range $annotation 0 400]"
}
set lines [split $annotation \n]
set first [lsearch -regexp $lines {Found \d+ unannotated}]
set last [lsearch -regexp $lines {Found \d+ partially}]
set loaded {}
set groups {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set kind "[get_property [get_cells -of_objects $driver] ref_name]/[regsub {\[\d+\]$} [get_property $driver lib_pin_name] {}]"
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set kind "port"
  } else {
    fail "the annotation report names $name, which is neither a pin nor a port"
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    dict lappend groups $kind $name
  }
}
set unloaded [tcl::mathop::+ 0 {*}[lmap {kind names} $groups { llength $names }]]
dict for {kind names} $groups {
  puts "views spef: [llength $names] unannotated drivers of $kind drive nothing, such as [lindex $names 0]"
}
puts "views spef: $unannotated drivers without parasitics, $unloaded of them with no load, [llength $loaded] with loads, $partial with parts missing"
foreach name [lrange $loaded 0 9] {
  puts "views spef: $name drives loads and has no parasitics"
}
set verdict [expr {![llength $loaded] && !$partial && ![llength $warnings] ? "PASS" : "FAIL"}]
puts "views spef: $verdict at $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
