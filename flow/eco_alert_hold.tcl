# Alert hold ECO on the released layout

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

set start_db $::env(ECO_START_DB)
set out_dir $::env(ECO_OUT_DIR)
set stage alert_hold

# Read the released routed design and its constraints
read_db $start_db
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the released design on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/${stage}_before.spef
read_spef $out_dir/${stage}_before.spef
puts "eco: release 1.2 before the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note every cell, its master and place, to count what the ECO changes
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc find_one {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Find the monitor, the unit's alert and enable registers, and the gate that
# loads the alert register: the monitor's alert ANDed with the reset terms
set monitor [find_one $monitor_name]
set alert_reg [find_one {u_monitor_ctrl.mon_alert$*}]
set enable_reg [find_one {u_monitor_ctrl.enable$*}]
set alert_net [pin_net $monitor alert]
set enable_n_net [pin_net $enable_reg QN]
set load_net [pin_net $alert_reg D]
set load_gate [[$load_net getFirstOutput] getInst]
set reset_terms {}
set alert_input ""
foreach iterm [$load_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[$iterm getNet] eq $alert_net} {
    set alert_input $iterm
  } else {
    lappend reset_terms [$iterm getNet]
  }
}
if {$alert_input eq "" || [llength $reset_terms] != 2} {
  error "eco: [$load_gate getName] ([[$load_gate getMaster] getName]) is not the monitor's alert ANDed with two reset terms"
}
puts "eco: alert register [$alert_reg getName] loads [$load_gate getName] ([[$load_gate getMaster] getName]),\
  reset terms [lmap net $reset_terms {$net getName}], alert [$alert_net getName]"

# Start incremental routing before the netlist changes
global_route -start_incremental

# Add a cell at the alert register's place; legalization moves it later
set origin [$alert_reg getLocation]
set added {}
proc add_cell {master_name name connections} {
  global db block origin added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

proc new_net {name} {
  global block
  odb::dbNet_create $block eco_alert_hold_${name}_net
}

# Make the hold counter's registers, named as synthesis names them, each
# giving the inverted count bit. The database escapes the brackets of a
# name that is no bus, so the new names do too.
set count_n {}
foreach bit {0 1 2 3 4} {
  lappend count_n [new_net count${bit}_n]
}
set count_next {}
foreach bit {0 1 2 3 4} {
  lappend count_next [new_net count${bit}_next]
}
set flops {}
foreach bit {0 1 2 3 4} {
  lappend flops [add_cell SDFHx1_ASAP7_75t_R [string map [list @ $bit] {u_monitor_ctrl.hold_count\[@\]$_SDFFE_PP0P_}] \
    [list D [lindex $count_next $bit] QN [lindex $count_n $bit]]]
}
lassign $count_n count0_n count1_n count2_n count3_n count4_n

# Count only while out of reset with the monitor enabled
set run_n [new_net run_n]
set count_enable [new_net count_enable]
add_cell NAND2x1_ASAP7_75t_R eco_alert_hold_run_n [list A [lindex $reset_terms 0] B [lindex $reset_terms 1] Y $run_n]
add_cell NOR2x1_ASAP7_75t_R eco_alert_hold_enable [list A $run_n B $enable_n_net Y $count_enable]

# Decode a count of 0, and the lower bits at 0 for each bit
set low2 [new_net low2]
set low3 [new_net low3]
set low4 [new_net low4]
set holding [new_net holding]
add_cell AND2x2_ASAP7_75t_R eco_alert_hold_low2 [list A $count0_n B $count1_n Y $low2]
add_cell AND3x1_ASAP7_75t_R eco_alert_hold_low3 [list A $count0_n B $count1_n C $count2_n Y $low3]
add_cell AND2x2_ASAP7_75t_R eco_alert_hold_low4 [list A $low3 B $count3_n Y $low4]
add_cell NAND2x1_ASAP7_75t_R eco_alert_hold_holding [list A $low4 B $count4_n Y $holding]

# Hold the alert register's input high while the count is not 0
set alert_or_holding [new_net alert_or_holding]
add_cell OR2x2_ASAP7_75t_R eco_alert_hold_alert [list A $alert_net B $holding Y $alert_or_holding]
$alert_input disconnect
$alert_input connect $alert_or_holding

# Load 16 on an alert, else count down to 0. Each bit of the count toggles
# when the bits below it are all 0. The decrement covers all 5 bits, so that
# the next state equals the RTL's also in the counts above 16, which never
# occur.
set alert_n [new_net alert_n]
set count_down [new_net count_down]
add_cell INVx1_ASAP7_75t_R eco_alert_hold_alert_n [list A $alert_net Y $alert_n]
add_cell AND3x1_ASAP7_75t_R eco_alert_hold_count_down [list A $count_enable B $alert_n C $holding Y $count_down]
add_cell AND2x2_ASAP7_75t_R eco_alert_hold_next0 [list A $count_down B $count0_n Y [lindex $count_next 0]]
set bit_index 1
foreach {bit_n lower} [list $count1_n $count0_n $count2_n $low2 $count3_n $low3 $count4_n $low4] {
  set toggle [new_net toggle$bit_index]
  add_cell XNOR2x1_ASAP7_75t_R eco_alert_hold_toggle$bit_index [list A $bit_n B $lower Y $toggle]
  if {$bit_index < 4} {
    add_cell AND2x2_ASAP7_75t_R eco_alert_hold_next$bit_index \
      [list A $count_down B $toggle Y [lindex $count_next $bit_index]]
  } else {
    add_cell AO22x1_ASAP7_75t_R eco_alert_hold_next4 \
      [list A1 $count_enable A2 $alert_net B1 $count_down B2 $toggle Y [lindex $count_next 4]]
  }
  incr bit_index
}
puts "eco: [llength $added] cells added"

# Free the rows around the unit for the new cells: take out the fill of a
# window around the alert register, noting each fill cell to put back those
# that the new cells leave free
set window_half [expr {round(6.0 * $dbu)}]
set window [list [expr {[lindex $origin 0] - $window_half}] [expr {[lindex $origin 1] - $window_half}] \
  [expr {[lindex $origin 0] + $window_half}] [expr {[lindex $origin 1] + $window_half}]]
set monitor_box [$monitor getBBox]
set halo [expr {round($monitor_halo * $dbu)}]
set keep_out [list [expr {[$monitor_box xMin] - $halo}] [expr {[$monitor_box yMin] - $halo}] \
  [expr {[$monitor_box xMax] + $halo}] [expr {[$monitor_box yMax] + $halo}]]
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}
set fill_taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill_taken] fill cells taken out around [lindex $origin 0] [lindex $origin 1]"

# Legalize the new cells alone. Every other cell is locked, and a placement
# blockage covers the monitor and its keep-out for the time of the move.
set keep_out_blockage [odb::dbBlockage_create $block {*}$keep_out]
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $keep_out_blockage
foreach inst $added {
  set box [$inst getBBox]
  if {[overlaps $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    error "eco: [$inst getName] lies within the monitor's keep-out"
  }
}

# Put back, by name and place, each fill cell that no new cell overlaps
set fill_replaced 0
foreach fill $fill_taken {
  lassign $fill name master_name location orient box
  set free 1
  foreach inst $added {
    set cell [$inst getBBox]
    if {[overlaps $box [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  } else {
    incr fill_replaced
  }
}
puts "eco: $fill_replaced fill cells give way to the new cells"

# Stitch the registers into the scan chain that passes nearest: cut the
# link between two of the unit's registers that lies closest to the new
# registers, and chain them in order of distance from its start. Each hangs
# on the clock leaf of the link's start, so that the first new link sees no
# skew, and on the scan enable of the link's end.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set middle {0 0}
foreach flop $flops {
  lassign [centre $flop] x y
  set middle [list [expr {[lindex $middle 0] + $x / 5}] [expr {[lindex $middle 1] + $y / 5}]]
}
set best ""
foreach inst [$block getInsts] {
  if {$inst in $flops || ![string match {u_monitor_ctrl.*} [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set driver [[$scan_in getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match {u_monitor_ctrl.*} [[$driver getInst] getName]] ||
      [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set length [expr {[distance [centre [$driver getInst]] $middle] + [distance [centre $inst] $middle]}]
  if {$best eq "" || $length < [lindex $best 0]} {
    set best [list $length [$driver getInst] $inst]
  }
}
if {$best eq ""} {
  error "eco: no scan link between two registers of u_monitor_ctrl"
}
lassign $best length link_from link_to
set link_net [pin_net $link_to SI]
set clock_net [pin_net $link_from CLK]
set scan_enable_net [pin_net $link_to SE]
set start [centre $link_from]
set ordered [lsort -command {apply {{a b} {
  global start
  expr {[distance [centre $a] $start] - [distance [centre $b] $start]}
}}} $flops]
# The scan enable nets are kept from repairs; free this one while it gains loads
$scan_enable_net setDoNotTouch 0
set previous $link_net
foreach flop $ordered {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm CLK] connect $clock_net
  set previous [pin_net $flop QN]
}
[$link_to findITerm SI] disconnect
[$link_to findITerm SI] connect $previous
$scan_enable_net setDoNotTouch 1
puts "eco: [llength $flops] registers chained between [$link_from getName] and [$link_to getName],\
  clock [$clock_net getName], scan enable [$scan_enable_net getName]"

# Route every net whose pins changed, and nothing else
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict set nets [$alert_or_holding getName] $alert_or_holding
dict set nets [$link_net getName] $link_net
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets routed: [lsort [dict keys $nets]]"
global_route -end_incremental
detailed_route -output_drc $out_dir/${stage}_drc.rpt

# Fill the gaps left beside the new cells, under names of their own, and
# connect the supplies
filler_placement -prefix FILLER_ALERT_HOLD_ $fill_cells
global_connect
check_placement

# Count what changed against the released cells
set moved 0
set resized 0
set added_cells 0
set added_fill 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  } elseif {[[$inst getMaster] isFiller]} {
    incr added_fill
  } else {
    incr added_cells
  }
}
set removed_fill 0
set removed_cells 0
dict for {name record} $start_cells {
  if {![dict exists $present $name]} {
    if {[[$db findMaster [lindex $record 0]] isFiller]} {
      incr removed_fill
    } else {
      incr removed_cells
    }
  }
}
puts "eco: $added_cells cells added, $removed_cells removed, $resized resized, $moved moved;\
  $removed_fill fill cells removed and $added_fill added"

# Save the stage before extraction, which drops the router's patches
write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
write_verilog $out_dir/$stage.v

# Report timing on extracted wires at both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/$stage.spef
read_spef $out_dir/$stage.spef
puts "eco: after the change"
foreach flop $flops {
  report_checks -path_delay max -to [$flop getName]/D -format end
  report_checks -path_delay min -to [$flop getName]/D -format end
  report_checks -path_delay min -to [$flop getName]/SI -format end
}
report_checks -path_delay max -to [$alert_reg getName]/D -fields {slew cap}
report_checks -path_delay min -to [$alert_reg getName]/D -fields {slew cap}
report_checks -path_delay min -to [$link_to getName]/SI
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
