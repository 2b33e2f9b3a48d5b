# Floorplan and scan targets

set passed 0
set failed 0
proc result {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: $item passed ($detail)"
  } else {
    incr failed
    puts "check_floorplan: $item FAILED ($detail)"
  }
}

# Stop with a failure when the check cannot run at all
proc cannot_run {why} {
  puts "check_floorplan: cannot run: $why"
  puts "0 passed, 1 failed"
  exit 1
}

set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
if {[catch {source $settings} why]} {
  cannot_run "$settings: $why"
}
set floorplan_def $flow_dir/2_floorplan.def
set placed_def [expr {[info exists ::env(FLOORPLAN_CHECK_DEF)] ? $::env(FLOORPLAN_CHECK_DEF) : "$flow_dir/3_place.def"}]
puts "check_floorplan: floorplan $floorplan_def, placed design $placed_def"
foreach file [concat [list $tech_lef] $cell_lefs [list $sram_lef $monitor_lef $floorplan_def $placed_def]] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $monitor_lef
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc is_tap {master} {
  string match *WELLTAP* [$master getType]
}

# Check the starting utilization on the floorplan, before any cell is added
set cell_area 0.0
set macro_area 0.0
set in_components 0
set file [open $floorplan_def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $file
      cannot_run "$floorplan_def uses $master_name, which no LEF defines"
    }
    if {[is_tap $master]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($start - 100.0 * $utilization) <= 1.0}] \
  [format "%.2f %% of the core at the floorplan, target %.0f %% within a point" $start [expr {100.0 * $utilization}]]

# Check the outline aspect
set ratio [expr {double([$die dy]) / [$die dx]}]
result aspect [expr {abs($ratio - $aspect) <= 0.005 * $aspect}] [format "height %.3f um over width %.3f um is %.4f" [um [$die dy]] [um [$die dx]] $ratio]

# Check the monitor's centre and its cell-free halo
set monitor [$block findInst $monitor_name]
if {$monitor eq "NULL"} {
  result monitor_centre 0 "no instance $monitor_name"
  result monitor_halo 0 "no instance $monitor_name"
} else {
  set box [$monitor getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
  set want_x [expr {[lindex $monitor_centre 0] * [$die dx]}]
  set want_y [expr {[lindex $monitor_centre 1] * [$die dy]}]
  set tolerance [expr {1.08 * $dbu}]
  result monitor_centre [expr {abs($x - $want_x) <= $tolerance && abs($y - $want_y) <= $tolerance}] \
    [format "centre (%.3f, %.3f) um, wanted (%.3f, %.3f) um within 1.08 um" [um $x] [um $y] [um $want_x] [um $want_y]]
  set halo [expr {round($monitor_halo * $dbu)}]
  set near {}
  foreach inst [$block getInsts] {
    if {$inst eq $monitor} continue
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$other xMax] &&
        [$other yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$other yMax]} {
      lappend near [$inst getName]
    }
  }
  result monitor_halo [expr {[llength $near] == 0}] \
    "[llength $near] instances within $monitor_halo um of $monitor_name[expr {[llength $near] ? ", such as [lindex $near 0]" : ""}]"
}

# Check that the monitor's view blocks routing over it on M1 to M4
if {$monitor ne "NULL"} {
  set master [$monitor getMaster]
  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4} { expr {$layer in $blocked ? [continue] : $layer} }]
  result monitor_obstruction [expr {[llength $missing] == 0}] "[$master getName] blocks {[lsort -unique $blocked]}, open on {$missing}"
}

# Check pin sides and the engine order
set wrong {}
set engine_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[regexp {^eng(\d)_} $name -> engine]} {
    set want west
    dict lappend engine_span $engine [$box yMin]
  } elseif {[string match flt_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  }
}
for {set engine 0} {$engine < 3} {incr engine} {
  set upper [dict get $engine_span $engine]
  set lower [dict get $engine_span [expr {$engine + 1}]]
  if {[tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower]} {
    lappend wrong "engine $engine is not north of engine [expr {$engine + 1}]"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] \
  "[llength $wrong] faults[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"

# Check that every SRAM is upright, with its pin edge on a channel of at least
# the hold room and its back within 0.1 um of its pair partner
set faults {}
set abut [expr {round(0.1 * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
foreach inst $srams {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend faults "[$inst getName] is $orient"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set back_x [expr {$orient eq "R0" ? [$box xMax] : [$box xMin]}]
  set gap [expr {$orient eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set partner 0
  foreach other $srams {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    if {$orient eq "R0" && [$obox xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$obox xMax])}]
    }
    if {$orient eq "MY" && [$obox xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$obox xMin] - [$box xMax])}]
    }
    if {(abs([$obox xMin] - $back_x) < $abut || abs([$obox xMax] - $back_x) < $abut) && [$obox yMin] == [$box yMin]} {
      set partner 1
    }
  }
  if {$gap < round($hold_room * $dbu)} {
    lappend faults "[$inst getName] faces [format %.2f [um $gap]] um of core"
  }
  if {!$partner} {
    lappend faults "[$inst getName] has no partner at its back"
  }
}
result macro_orientation [expr {[llength $srams] == 18 && [llength $faults] == 0}] \
  "[llength $srams] SRAMs, [llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# Trace each chain from scan in to scan out through buffers and lockup latches
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_latch {inst} {
  regexp {^D[HL]L} [[$inst getMaster] getName]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![is_scan_flop $inst]} {
      set net [$clock_pin getNet]
    } elseif {[single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      break
    }
  }
  return ""
}

# Next stop of a chain on a net: a scan input, a latch or a scan output port,
# looking through buffers and inverters
proc next_stops {net} {
  set stops {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match ${::scan_out_port}* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $inst]
        }
      } elseif {[is_latch $inst]} {
        lappend stops [list latch $inst]
      } elseif {[regexp {^AND2} [[$inst getMaster] getName]] && $pin eq "A"} {
        # The gate that passes the chain to scan_out while scan enable is high
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[single_input $inst] ne "NULL" && [$inst getFirstOutput] ne "NULL"} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $stops
}

set lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm ${scan_in_port}\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no scan input"
    continue
  }
  set stops [next_stops [$port getNet]]
  set count 0
  set previous ""
  set latched 0
  while {1} {
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $chain forks or ends after $count flops"
      break
    }
    lassign [lindex $stops 0] kind what
    if {$kind eq "port"} {
      if {$what ne "${scan_out_port}\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $what"
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set stops [next_stops [[$what findITerm Q] getNet]]
      continue
    }
    if {[string match spare_* [$what getName]]} {
      lappend chain_faults "chain $chain passes the spare flop [$what getName]"
    }
    set domain [clock_root [[$what findITerm CLK] getNet]]
    if {$previous ne "" && $domain ne $previous && !$latched} {
      lappend chain_faults "chain $chain changes from $previous to $domain at [$what getName] without a lockup latch"
    }
    set previous $domain
    set latched 0
    incr count
    if {$count > 1000000} break
    set stops [next_stops [[$what findITerm QN] getNet]]
  }
  lappend lengths $count
  incr stitched $count
}
# Count every scan flop but the spares, which stay off the chains by name
set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
if {$stitched != $flops} {
  lappend chain_faults "[expr {$flops - $stitched}] of $flops scan flops are on no chain"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
set equal [expr {[llength $lengths] == $scan_chains && $spread >= 0 && $spread <= max(2, 0.01 * [tcl::mathfunc::max {*}$lengths])}]
result scan_chains [expr {$equal && [llength $chain_faults] == 0}] \
  "lengths {$lengths}, [llength $chain_faults] faults[expr {[llength $chain_faults] ? ", such as [lindex $chain_faults 0]" : ""}]"

# Group the spare cells by cluster, with each cluster's centre
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spare_cells $cluster $inst
  }
}
set spare_centres {}
set spare_count 0
dict for {cluster insts} $spare_cells {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend spare_centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  incr spare_count [llength $insts]
}
result spare_clusters [expr {[dict size $spare_cells] == $spare_clusters}] \
  "[dict size $spare_cells] clusters of $spare_count cells, $spare_clusters wanted"

# Check that every cluster holds each kind of spare
set faults {}
dict for {cluster insts} $spare_cells {
  set masters [lmap inst $insts { [$inst getMaster] getName }]
  foreach {kind master_name count} $spare_kinds {
    set found [llength [lsearch -all -exact $masters $master_name]]
    if {$found < $count} {
      lappend faults "cluster $cluster has $found of $count $master_name"
    }
  }
}
result spare_kinds [expr {[dict size $spare_cells] > 0 && [llength $faults] == 0}] \
  "[llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# Check that every register lies within reach of a cluster, by wire
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $spare_centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
result spare_reach [expr {[llength $spare_centres] > 0 && $worst <= $spare_reach * $dbu}] \
  [format "farthest register %s at %.1f um from a cluster, at most %.1f um" $worst_name [um $worst] $spare_reach]

# Check that no spare lies in a macro's halo or the monitor's keep-out
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst [expr {round(([$inst getName] eq $monitor_name ? $monitor_halo : $macro_halo) * $dbu)}]
  }
}
dict for {cluster insts} $spare_cells {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach {macro halo} $macros {
      set other [$macro getBBox]
      if {[$box xMin] < [$other xMax] + $halo && [$other xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$other yMax] + $halo && [$other yMin] - $halo < [$box yMax]} {
        lappend faults "[$inst getName] within the halo of [$macro getName]"
      }
    }
  }
}
result spare_keepout [expr {[llength $faults] == 0}] \
  "[llength $faults] spares in a halo or keep-out[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# Check that each spare's inputs come from its own cluster's tie cells, or
# a clock port for a flop's clock, and that its outputs drive only its own
# cluster, so that no spare reaches a port or a live register
set faults {}
dict for {cluster insts} $spare_cells {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          lappend faults "[$inst getName]/$pin is open"
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {[clock_root $net] eq ""} {
            lappend faults "[$inst getName]/$pin is reached by no clock port"
          }
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![regexp "^spare_c${cluster}_tie" [[$driver getInst] getName]] ||
              ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend faults "[$inst getName]/$pin is not on a tie cell of cluster $cluster"
          }
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
          lappend faults "[$inst getName]/$pin drives a port"
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match spare_c${cluster}_* [[$load getInst] getName]]} {
            lappend faults "[$inst getName]/$pin drives [[$load getInst] getName]"
          }
        }
      }
    }
  }
}
result spare_isolation [expr {[llength $faults] == 0}] \
  "[llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# Check the signal layers in the settings
# Signals must stay within M1 to M7; the router may start above M1
set layer_range {}
foreach name {signal_layers route_signal_layers} {
  if {[info exists $name]} {
    lappend layer_range [set $name]
  }
}
set layers_ok [expr {[llength $layer_range] > 0}]
foreach range $layer_range {
  if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low < 1 || $high > 7 || $low > $high} {
    set layers_ok 0
  }
}
result routing_layers $layers_ok "signal layers [join $layer_range {, routed on }] in $settings"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
