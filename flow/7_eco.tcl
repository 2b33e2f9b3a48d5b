# ECO stage

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the final design and constraints
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Time slew and load also in a mode without constraints. The timer passes by
# the nets that case analysis holds constant (behind scan_en and test_mode)
# in both modes, and sign-off still checks their slew. The scene must exist
# before the parasitics are read.
set_mode electrical
define_scene electrical_SS -mode electrical -liberty $corner_libs(SS)
set_mode [lindex $stage_modes 0]

# Time the design on extracted wires
set_routing_layers -signal $route_signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/7_eco_before.spef
read_spef $flow_dir/7_eco_before.spef
puts "eco: before the changes"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each cell and its master, to find what the repairs change
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Take out the hold cells that the extracted layout does not need. The
# earlier stages repair hold on estimates, to a margin, and each stage on
# the misses that it sees, so some cells keep more slack than their own
# delay. A cell goes where the worst hold slack through it, less its
# largest delay at any corner, stays above the margin. Cells go one at a
# time, so that each sees the slack that the ones before left.
set recovered {}
set recovered_nets {}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} continue
  if {![string match HB* $master] && !([string match hold* [$inst getName]] && [string match BUF* $master])} continue
  lappend candidates [list [get_property [get_pins [$inst getName]/Y] slack_min] $inst]
}
proc cell_delay {name scene} {
  tee -quiet -variable arcs [list report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -scene $scene -digits 2]
  set delay 0.0
  foreach {all value} [regexp -all -inline {Delay = ([-0-9.]+)} $arcs] {
    set delay [expr {max($delay, $value)}]
  }
  return $delay
}

proc hold_slack_through {pin scene} {
  tee -quiet -variable text [list report_checks -path_delay min -through $pin -scene $scene -format end]
  set worst ""
  foreach {all slack verdict} [regexp -all -inline {\s([-0-9.]+) \((VIOLATED|MET)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach entry [lsort -real -decreasing -index 0 $candidates] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set output [get_pins $name/Y]
  set slack [get_property $output slack_min]
  set fast [cell_delay $name func_FF]
  set slow [cell_delay $name func_SS]
  if {$fast <= 0 || $slack - $fast < $hold_margin} continue

  # Judge each mode and corner where the slack leaves less than the slow
  # delay, with that corner's own delay
  if {$slack - $slow < $hold_margin} {
    set spare 1
    foreach {mode file} $stage_modes {
      foreach corner $stage_corners {
        set through [hold_slack_through $output ${mode}_$corner]
        set delay [expr {$corner eq "SS" ? $slow : $fast}]
        if {$through ne "" && $through - $delay < $hold_margin} {
          set spare 0
        }
      }
    }
    if {!$spare} continue
  }
  set input_net [[[$inst findITerm A] getNet] getName]
  set output_net [[[$inst getFirstOutput] getNet] getName]
  remove_buffers $name
  lappend recovered $name
  lappend recovered_nets $input_net $output_net
}
puts "eco: [llength $recovered] hold cells taken out of [llength $candidates]"

# Repair slew, load, setup and hold within the routes that stand
remove_fillers
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -skip_pin_swap

# Repair hold with the delay cells too
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Lock every cell that kept its master, so that legalizing moves only new and
# resized cells, then free them again
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new or resized"

# Take the wires off every net at a changed cell and route those nets again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $recovered_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/logs/7_eco_drc.rpt

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
puts "eco: after the changes"
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
