# Hold buffer breakdown

# Two uses, chosen by HOLD_STEP:
#   endpoints  times a database before hold repair and lists, for every mode
#              and corner, each endpoint whose hold slack is under the margin
#   buffers    traces every hold buffer of a database to the endpoints that
#              it delays, and counts the buffers by endpoint class and stage
source flow/settings.tcl
set stage_corners $route_corners
set stage_modes $route_modes
source flow/libraries.tcl

set step $::env(HOLD_STEP)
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

# Name the class of an endpoint pin, given its path's start and the clocks
# at its two ends
proc endpoint_class {pin_name start start_clock end_clock} {
  set block [ord::get_db_block]
  if {[string first / $pin_name] < 0} {
    return output_port
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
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
  return register
}

# List the endpoints under the margin in every scene
if {$step eq "endpoints"} {
  set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : $hold_margin}]
  set file [open $out w]
  puts $file "scene\tendpoint\tclass\tslack\tstart\tstart_clock\tend_clock"
  foreach {mode sdc} $stage_modes {
    set_mode $mode
    foreach corner $stage_corners {
      set scene ${mode}_$corner
      set count 0
      foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
        set slack [get_property $path slack]
        puts $file "$scene\t$end\t[endpoint_class $end $start $start_clock $end_clock]\t[format %.1f $slack]\t$start\t$start_clock\t$end_clock"
        incr count
      }
      puts "hold breakdown: $scene has $count endpoints under $limit ps"
    }
  }
  close $file
  exit 0
}

# Tell a timing endpoint (a register, latch, clock gate or macro pin) from
# a pin of logic that a hold buffer delays on its way to several endpoints
proc is_endpoint {pin_name} {
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}
}

# Trace each hold buffer forward through the buffers behind it
if {$step ne "buffers"} {
  error "hold breakdown: unknown step $step"
}
set block [ord::get_db_block]
proc is_hold {inst} {
  string match hold* [$inst getName]
}
proc endpoints_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set next [$sink getInst]
      if {[is_hold $next]} {
        lappend found {*}[endpoints_of $next]
      } else {
        lappend found "[$next getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Name the stage of each buffer from the stage databases' lists
set stage_of {}
foreach {stage list} $::env(HOLD_STAGES) {
  set names [open $list]
  foreach name [split [read $names] \n] {
    if {$name ne "" && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $names
}

# Find each endpoint's worst hold path over every mode and corner
set buffers {}
set endpoints {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set ends [lsort -unique [endpoints_of $inst]]
  lappend buffers [list $inst $ends]
  foreach end $ends {
    dict set endpoints $end {}
  }
}
foreach {mode sdc} $stage_modes {
  set_mode $mode
  foreach corner $stage_corners {
    set scene ${mode}_$corner
    foreach end [dict keys $endpoints] {
      if {[string first / $end] < 0} {
        set way [list -to [get_ports $end]]
      } elseif {[is_endpoint $end]} {
        set way [list -to [get_pins $end]]
      } else {
        set way [list -through [get_pins $end]]
      }
      foreach path [find_timing_paths -path_delay min {*}$way -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [dict get $endpoints $end]
        if {[llength $worst] && [lindex $worst 0] <= $slack} continue
        set clock [get_property $path startpoint_clock]
        set start_clock [expr {$clock eq "" ? "" : [get_name $clock]}]
        set clock [get_property $path endpoint_clock]
        set end_clock [expr {$clock eq "" ? "" : [get_name $clock]}]
        set start [get_full_name [get_property $path startpoint]]
        set path_end [get_full_name [get_property $path endpoint]]
        dict set endpoints $end [list $slack $scene [endpoint_class $path_end $start $start_clock $end_clock]]
      }
    }
  }
}

# Class each buffer by the endpoints behind it
set file [open $out w]
puts $file "buffer\tmaster\tstage\tclass\tscene\tendpoints"
foreach entry $buffers {
  lassign $entry inst ends
  set classes {}
  set scenes {}
  foreach end $ends {
    set worst [dict get $endpoints $end]
    if {![llength $worst]} {
      lappend classes untimed
      continue
    }
    lappend scenes [lindex $worst 1]
    lappend classes [lindex $worst 2]
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] == 0 ? "none" : "mixed:[join $classes +]"}]
  set scenes [lsort -unique $scenes]
  set name [$inst getName]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco"}]
  puts $file "$name\t[[$inst getMaster] getName]\t$stage\t$class\t[join $scenes +]\t[join $ends { }]"
}
close $file
puts "hold breakdown: [llength $buffers] hold buffers traced to [dict size $endpoints] endpoints"
