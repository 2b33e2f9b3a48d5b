# Standard-cell power of one activity window

proc fail {text} {
  puts "power: FAIL, $text"
  exit 1
}

foreach name {POWER_LEFS POWER_LIBS POWER_NETLIST POWER_PARASITICS POWER_SDC POWER_VCD POWER_SCOPE POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_PARASITICS) \
                $::env(POWER_SDC) $::env(POWER_VCD)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set window [file rootname [file tail $::env(POWER_OUT)]]
set parasitics $::env(POWER_PARASITICS)
if {[string match *.spef $parasitics] && [file mtime $parasitics] < [file mtime $::env(POWER_NETLIST)]} {
  fail "$parasitics is older than $::env(POWER_NETLIST), so it was extracted from another layout"
}

# Read the cells and the macros
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# Read the netlist with its parasitics
# A DEF stands in for the final parasitics before routing. The netlist then
# comes from the DEF, and the wires are estimated from placement.
if {[string match *.spef $parasitics]} {
  read_verilog $::env(POWER_NETLIST)
  link_design collector
  source $::env(POWER_SDC)
  read_spef $parasitics
  set parasitics_kind "extracted ([file tail $parasitics])"
} elseif {[string match *.def $parasitics]} {
  if {![info exists ::env(POWER_RC)] || ![file readable $::env(POWER_RC)]} {
    fail "a placement estimate needs the layer resistance and capacitance in POWER_RC"
  }
  read_def $parasitics
  source $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics_kind "estimated from the placement in [file tail $parasitics]"
} else {
  fail "parasitics must be a .spef or a .def, not $parasitics"
}
puts "power: $window window, netlist [file tail $::env(POWER_NETLIST)], parasitics $parasitics_kind"

# Check that every net with a load has parasitics
# Nets that drive nothing (unused SRAM outputs, spare adder outputs, unread
# inputs) have no wires, so the report lists them without harm.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report:\n[string range $annotation 0 400]"
}
set loaded {}
set lines [split $annotation \n]
set first [lsearch -regexp $lines {Found \d+ unannotated}]
set last [lsearch -regexp $lines {Found \d+ partially}]
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
               [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
puts "power: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial with parts missing"
if {([llength $loaded] || $partial) && [string match *.spef $parasitics]} {
  fail "[llength $loaded] loaded nets have no parasitics and $partial lack some in $parasitics, so it does not fit the netlist, for example [lrange $loaded 0 4]"
}

# Read the activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Split the instances into standard cells and macros
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
set cells {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_masters} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {![llength $macros]} {
  fail "the netlist has no macro, so the SRAMs and the monitor are not where they should be"
}

# Count the standard-cell pins that took their activity from the dump
set pins 0
set missing {}
foreach inst $cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      lappend missing [get_full_name $pin]
    }
  }
}
if {!$pins} {
  fail "no standard-cell pin found"
}
set annotated_pct [expr {100.0 * ($pins - [llength $missing]) / $pins}]
puts [format "power: %d of %d standard-cell pins (%.1f%%) have activity from %s" \
  [expr {$pins - [llength $missing]}] $pins $annotated_pct [file tail $::env(POWER_VCD)]]
if {$annotated_pct < 95.0} {
  fail "fewer than 95% of the pins have activity from the dump, for example [lrange $missing 0 4]"
}

# Sum the power of the whole design and of the macros
sta::redirect_string_begin
report_power -format json
set total_json [sta::redirect_string_end]
sta::redirect_string_begin
report_power -format json -instances $macros
set macro_json [sta::redirect_string_end]

package require json
proc number {value what} {
  if {![string is double -strict $value]} {
    fail "the power report gives $what as $value"
  }
  return $value
}
if {[catch {json::json2dict $total_json} total_report] || ![dict exists $total_report Total]} {
  fail "cannot read the power report:\n$total_json"
}
if {[catch {json::json2dict $macro_json} macro_report] || [llength $macro_report] != [llength $macros]} {
  fail "cannot read the power report of the [llength $macros] macros:\n$macro_json"
}
set result [dict create]
foreach key {internal switching leakage total} {
  set all [number [dict get $total_report Total $key] "Total $key"]
  set macro 0.0
  foreach entry $macro_report {
    set macro [expr {$macro + [number [dict get $entry $key] "$key of [dict get $entry name]"]}]
  }
  dict set result ${key}_mw [expr {1e3 * ($all - $macro)}]
  dict set result macro_${key}_mw [expr {1e3 * $macro}]
}
puts [format "power: %s window, standard cells %.4f mW (internal %.4f, switching %.4f, leakage %.4f), macros %.4f mW left out" \
  $window [dict get $result total_mw] [dict get $result internal_mw] [dict get $result switching_mw] \
  [dict get $result leakage_mw] [dict get $result macro_total_mw]]

# Write the figures of the window
set out [open $::env(POWER_OUT) w]
puts $out "window $window"
puts $out "parasitics $parasitics_kind"
puts $out [format "annotated_pct %.2f" $annotated_pct]
dict for {key value} $result {
  puts $out [format "%s %.6g" $key $value]
}
close $out
