# Hold cell breakdown

source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

# Read the database and its wires
set step $::env(HOLD_STEP)
if {$step ni {endpoints cells}} {
  error "hold breakdown: unknown step $step"
}
set out $::env(HOLD_OUT)
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  set_extraction_rules_file $extraction_rules
  estimate_parasitics -placement
}
set started [clock seconds]
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $hold_margin}]
set block [ord::get_db_block]

# Name the class of an endpoint pin from its path's start and the clocks at
# both ends. Stop on an endpoint of no known kind, so that no path is
# classed by guess.
proc endpoint_class {pin_name start start_clock end_clock} {
  if {[string first / $pin_name] < 0} {
    return output_port
  }
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set pin [string range $pin_name [expr {$slash + 1}] end]
  if {$inst eq "NULL"} {
    error "hold breakdown: no instance for $pin_name"
  }
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match droop_monitor* $master]} {
    return monitor
  }
  if {[string match DLL* $master]} {
    return lockup
  }
  if {$pin eq "SI"} {
    return scan_link
  }
  if {$start ne "" && [string first / $start] < 0} {
    return input_port
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossing
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return register
  }
  error "hold breakdown: cannot class the endpoint $pin_name ($master)"
}

# Give the start, the clocks and the class of a path
proc path_ends {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set clock [get_property $path startpoint_clock]
  set start_clock [expr {$clock eq "" ? "" : [get_name $clock]}]
  set clock [get_property $path endpoint_clock]
  set end_clock [expr {$clock eq "" ? "" : [get_name $clock]}]
  list $start $end $start_clock $end_clock [endpoint_class $end $start $start_clock $end_clock]
}

# List the endpoints under the margin in every mode and corner
if {$step eq "endpoints"} {
  set file [open $out w]
  puts $file "scene\tendpoint\tclass\tslack\tstart\tstart_clock\tend_clock"
  foreach {mode sdc} $stage_modes {
    set_mode $mode
    foreach corner $stage_corners {
      set scene ${mode}_$corner
      set count 0
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        lassign [path_ends $path] start end start_clock end_clock class
        puts $file "$scene\t$end\t$class\t[format %.1f [get_property $path slack]]\t$start\t$start_clock\t$end_clock"
        incr count
      }
      puts "hold breakdown: $scene has $count endpoints under $limit ps"
    }
  }
  close $file
  exit 0
}

# Take every buffer and delay cell of the layout, whatever its name and
# whichever step placed it. The delay cells are buffers to the library.
set cells {}
set buffer_master {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_master $master]} {
    dict set buffer_master $master [get_property [get_cells [$inst getName]] is_buffer]
  }
  if {[dict get $buffer_master $master]} {
    dict set cells [$inst getName] $inst
  }
}
puts "hold breakdown: [dict size $cells] buffers and delay cells"

# Name the stage that first holds each cell, from the cell lists of the
# stages' DEF files, in flow order
set stage_of {}
set staged [info exists ::env(HOLD_STAGES)]
if {$staged} {
  foreach {stage list} $::env(HOLD_STAGES) {
    set names [open $list]
    foreach name [split [read $names] \n] {
      if {$name ne "" && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
    close $names
  }
}

# Set the clock network and the nets held constant in every mode apart.
# A cell that is constant in one mode alone is timed in the other.
set clocked {}
set varying {}
foreach {mode sdc} $stage_modes {
  set_mode $mode
  dict for {name inst} $cells {
    set input [get_pins $name/A]
    if {[sta::is_clock $input]} {
      dict set clocked $name 1
    }
    if {[sta::pin_sim_logic_value $input] ni {0 1}} {
      dict set varying $name 1
    }
  }
}
set apart {}
dict for {name inst} $cells {
  if {[dict exists $clocked $name]} {
    dict set apart $name clock
  } elseif {![dict exists $varying $name]} {
    dict set apart $name constant
  }
}
puts "hold breakdown: [dict size $clocked] cells on the clock network, [expr {[dict size $apart] - [dict size $clocked]}] on constant nets"

# Find each timed cell's worst hold path in every scene, and the delay of
# all buffers and delay cells along that path. Taking them out together
# would leave the path that much less slack.
set worst {}
set misses {}
foreach {mode sdc} $stage_modes {
  set_mode $mode
  foreach corner $stage_corners {
    set scene ${mode}_$corner
    dict for {name inst} $cells {
      if {[dict exists $apart $name]} continue
      set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set delay 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set slash [string last / $pin_name]
        set owner [string range $pin_name 0 [expr {$slash - 1}]]
        if {$slash > 0 && [dict exists $cells $owner] && ![dict exists $apart $owner] &&
            [lindex $previous 0] eq $owner && [string range $pin_name [expr {$slash + 1}] end] eq "Y"} {
          set delay [expr {$delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list $owner $arrival]
      }
      set without [expr {$slack - $delay}]
      if {$without < $limit} {
        dict lappend misses $name $scene
      }
      if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $without} continue
      dict set worst $name [list $without $slack $delay $scene {*}[path_ends $path]]
    }
    puts "hold breakdown: traced the cells in $scene, [expr {[clock seconds] - $started}] s"
  }
}

# Write one line a cell. Every delay cell is a hold cell, since no other
# step may use them, and so is every buffer whose path would fall under
# the margin without the buffers and delay cells on it.
set file [open $out w]
puts $file "cell\tmaster\tarea\tstage\tby_name\tgroup\tclass\tscene\tslack\tpath_cells_delay\tslack_without\tmisses\tstart\tendpoint"
set untimed {}
set counted 0
dict for {name inst} $cells {
  set master [[$inst getMaster] getName]
  set area [format %.4f [get_property [get_cells $name] area]]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "-"}]
  if {$staged && $stage eq "-"} {
    error "hold breakdown: $name is in no stage's cell list"
  }
  set by_name [regexp {^hold[0-9]+$} $name]
  if {[dict exists $apart $name]} {
    puts $file [join [list $name $master $area $stage $by_name [dict get $apart $name] - - - - - - - -] \t]
    continue
  }
  if {![dict exists $worst $name]} {
    lappend untimed $name
    continue
  }
  lassign [dict get $worst $name] without slack delay scene start end start_clock end_clock class
  set missed [expr {[dict exists $misses $name] ? [join [dict get $misses $name] +] : "-"}]
  set group data
  if {[string match HB* $master] || $missed ne "-"} {
    set group hold
    incr counted
  }
  puts $file [join [list $name $master $area $stage $by_name $group $class $scene [format %.1f $slack] \
                      [format %.1f $delay] [format %.1f $without] $missed $start $end] \t]
}
close $file
if {[llength $untimed]} {
  error "hold breakdown: [llength $untimed] buffers or delay cells lie on no timed path and no clock or constant net: [lrange $untimed 0 19]"
}
puts "hold breakdown: $counted hold cells, [expr {[clock seconds] - $started}] s"
