# Early clock gates at placement
#
# The tree stage changes two things at the clone gates named in early_gates
# that placement's ideal clock and placement do not show. The tree builder
# moves each gate to the middle of the registers or macros that it clocks,
# which for an ingress data gate is the engine's port registers at the west
# edge, far from the logic of its enable. And the early branches clock the
# gates well before clk's mean arrival, which the input budgets refer to.
# On run 44 the data gate of engine 3 moved 94 um, the wire from its enable
# gate grew to 30 fF, and its clock pin came 203 ps before the mean: its
# enable from eng3_valid had -89 ps at the tree stage before repair, against
# +286 ps at placement.
#
# So that placement's repair sizes those enables for the tree, each gate is
# moved to the middle of its loads here, its clock pin gets the setup
# uncertainty that such a lead takes away, and its loads that of their own
# early branch. The uncertainty is taken off
# again after the repair, so the stage reports plain figures.

set block [ord::get_db_block]
set early_gate_pins {}
foreach {pattern lead} $early_gate_leads {
  set gates [lsearch -all -inline -glob -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}] $pattern]
  if {![llength $gates]} {
    error "early gates: no gate matches $pattern"
  }
  foreach gate [lmap entry $gates {lindex $entry 1}] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "early gates: [$gate getName] drives nothing"
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {!$loads} {
      error "early gates: [$gate getName] clocks no register"
    }
    set gate_box [$gate getBBox]
    set from_x [$gate_box xMin]
    set from_y [$gate_box yMin]
    set to_x [expr {$sum_x / $loads - [$gate_box getDX] / 2}]
    set to_y [expr {$sum_y / $loads - [$gate_box getDY] / 2}]
    $gate setLocation $to_x $to_y
    set units [$block getDbUnitsPerMicron]
    set pin [get_pins [$gate getName]/CLK]
    lappend early_gate_pins $pin
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $lead}] $pin

    # The timer carries a pin's uncertainty on to the registers behind it.
    # Give those the lead of their early branch instead, the offset that
    # early_gates aims them at.
    set offset [lindex $early_gates [expr {[lsearch -exact $early_gates $pattern] + 1}]]
    if {![string is double -strict $offset]} {
      error "early gates: $pattern has no offset in early_gates"
    }
    set load_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set_clock_uncertainty -setup [expr {$setup_uncertainty - $offset}] $load_pins
    set early_gate_pins [concat $early_gate_pins $load_pins]
    puts [format "early gates: %s moved %.1f um to the middle of its %d loads, clock %d ps early" \
      [$gate getName] [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($units)}] $loads $lead]
  }
}
