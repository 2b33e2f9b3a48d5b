# Constraints with hard checks

# Pass two notes of the timer that are no fault of the constraints: the fast
# RVT library's extra XOR arc (STA-1122), and the first scene taken for a
# command that names none, in a mode with several (STA-1556)
proc timer_note {line} {
  regexp {^\s*\[WARNING STA-(1122|1556)\]} $line
}

# Stop on gaps in the constraints of every mode. The timer lists an input or
# an endpoint that only a set_max_delay bounds (the reset ports) as
# unconstrained, so such a one passes when a timed path starts or ends there,
# as at sign-off.
proc check_constraints {stage} {
  global stage_modes
  foreach {mode file} $stage_modes {
    set_mode $mode
    tee -quiet -variable messages {check_setup -verbose}
    set gaps {}
    set kind ""
    foreach line [split $messages \n] {
      if {[regexp {^Warning: (.*)$} $line -> kind] || [string trim $line] eq "" || [timer_note $line]} continue
      set name [string trim $line]
      if {[string match "*missing set_input_delay*" $kind]} {
        set objects [get_ports -quiet $name]
        set way -from
      } elseif {[string match "*unconstrained endpoint*" $kind]} {
        set objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        set way -to
        # Once the input delays refer to a register of the tree, the timer
        # also lists an input that drives nothing (apb_paddr[1:0]) as an endpoint.
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
          continue
        }
      } else {
        lappend gaps "$kind $name"
        continue
      }
      tee -quiet -variable report [list report_checks $way $objects -format end]
      if {![llength $objects] || ![regexp {slack|MET} $report]} {
        lappend gaps "$kind $name"
      }
    }
    if {[llength $gaps]} {
      puts [join $gaps \n]
      error "$stage: check_setup finds [llength $gaps] gaps in the constraints of mode $mode"
    }
    puts "$stage: check_setup clean in mode $mode"
  }
  set_mode [lindex $stage_modes 0]
}

# Read the SDC of every mode and stop on any warning, because a warning here
# means a name that matches nothing or a command that was dropped
foreach {mode file} $stage_modes {
  tee -variable sdc_messages [list read_sdc -mode $mode $file]
  foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line] && ![timer_note $line]} {
      error "constraints: $file does not read cleanly: $line"
    }
  }
  puts "constraints: $file read cleanly in mode $mode"
}
set_mode [lindex $stage_modes 0]
check_constraints constraints
