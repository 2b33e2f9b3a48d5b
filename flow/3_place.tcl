# Placement stage

source flow/settings.tcl
source flow/libraries.tcl

# Read the floorplan and constraints
read_db $flow_dir/2_floorplan.odb
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally. Keep scan enable unbuffered here, because the stitching
# builds its tree by place.
set_dont_touch [get_nets -of_objects [get_ports $scan_en_port]]
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets -of_objects [get_ports $scan_en_port]]

# Stitch the scan chains and check the constraints again, now that the scan
# outputs are driven
source flow/scan_stitch.tcl

# Place the spare cell clusters, once the chains are stitched
source flow/spare_cells.tcl
check_constraints place

# Report timing before repair
estimate_parasitics -placement
puts "place: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer the ports, then repair slew and load
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master

# Put the inputs that global placement had buffered behind port buffers too,
# and keep the nets from the pins to the port buffers
source flow/port_buffers.tcl

# Make the port buffer of each data input a delay cell. The specification
# lets these inputs change at the mean clock arrival, and the derates count
# on the whole clock path of their first registers, so each needs some 40 ps
# at FF. One delay cell at the pin gives that, where hold repair behind the
# port buffer took two or three cells an input.
set delay_master [[ord::get_db] findMaster $input_delay_master]
set delayed 0
foreach pattern $input_delay_ports {
  foreach port [get_ports $pattern] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    $buffer swapMaster $delay_master
    set_dont_touch [get_cells [$buffer getName]]
    incr delayed
  }
}
puts "place: $delayed input port buffers made $input_delay_master"
estimate_parasitics -placement
repair_design {*}$repair_design_options

# Keep the scan enable tree below the pin's own net as the stitching built
# it, nets and buffers, since the repairs see its nets only as constants and
# would buffer them, or size their drivers down, without regard to slew
set port_net [[[ord::get_db_block] findBTerm $scan_en_port] getNet]
set tree_nets [list $port_net]
set kept 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  if {$net ne $port_net} {
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
    incr kept
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend tree_nets [$output getNet]
    }
  }
}
puts "place: scan enable tree of $kept nets kept"

# Move the early clock gates to their loads and give their clock pins the
# lead that the tree will give them
source flow/early_gates_place.tcl
estimate_parasitics -placement
puts "place: early gates at their loads"
report_worst_slack -max -digits 1

# Keep the synthesized logic and pin order, so that the placed netlist stays
# quick to prove equal to the RTL. Repair to a margin above zero, because the
# tree clocks bank clock gates and some launching registers up to 85 ps apart,
# which the ideal clock of this stage does not show.
repair_timing -setup -skip_pin_swap -setup_margin $place_setup_margin

# Take the early gates' uncertainty off again
unset_clock_uncertainty -setup $early_gate_pins

# Legalize and check
detailed_placement
improve_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
puts "place: after repair and legalization"
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area

# Save the stage
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
