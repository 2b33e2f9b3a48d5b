# Views' parasitics against sign-off's

proc fail {text} {
  puts "views extraction: FAIL, $text"
  exit 1
}

if {$argc != 4} {
  fail "usage: views_extraction.tcl CORNER VIEWS_SPEF SIGNOFF_SPEF TOLERANCE_PCT"
}
lassign $argv corner views_spef signoff_spef tolerance
if {![string is double -strict $tolerance] || $tolerance < 0} {
  fail "the tolerance $tolerance is not a percentage"
}
foreach path [list $views_spef $signoff_spef] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Sum the nets, capacitance and resistance of one SPEF file
# Every line must be one that the extractor writes, so a line of another
# form stops the check rather than dropping out of the sums.
proc spef_totals {path} {
  set header {*SPEF *DESIGN *DATE *VENDOR *PROGRAM *VERSION *DESIGN_FLOW *DIVIDER *DELIMITER *BUS_DELIMITER
    *T_UNIT *L_UNIT}
  set scales {
    C_UNIT {F 1e15 PF 1e3 FF 1 NF 1e6 UF 1e9}
    R_UNIT {OHM 1 KOHM 1e3}
  }
  set follows {
    NAME_MAP header PORTS {header NAME_MAP} D_NET {header NAME_MAP PORTS nets}
    CONN D_NET CAP CONN RES CAP
  }
  set unit {}
  set nets 0
  set capacitance 0.0
  set resistance 0.0
  set section header
  set number 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    set first [lindex $fields 0]
    set count [llength $fields]
    if {$count == 0} {
      continue
    }
    set parsed 0
    switch -glob -- $first {
      *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
        set next [string range $first 1 end]
        if {$count == 1 && $section in [dict get $follows $next]} {
          set section $next
          set parsed 1
        }
      }
      *C_UNIT - *R_UNIT {
        set key [string range $first 1 end]
        set scale [dict get $scales $key]
        set name [string toupper [lindex $fields 2]]
        if {$count == 3 && [string is double -strict [lindex $fields 1]] && [dict exists $scale $name]} {
          dict set unit $key [expr {[lindex $fields 1] * [dict get $scale $name]}]
          set parsed 1
        }
      }
      *D_NET {
        if {$count == 3 && [string is double -strict [lindex $fields 2]] && $section in [dict get $follows D_NET]} {
          if {[dict size $unit] != 2} {
            fail "[file tail $path] gives no capacitance or resistance unit before its first net"
          }
          incr nets
          set capacitance [expr {$capacitance + [lindex $fields 2] * [dict get $unit C_UNIT]}]
          set section D_NET
          set parsed 1
        }
      }
      *END {
        if {$count == 1 && $section eq "RES"} {
          set section nets
          set parsed 1
        }
      }
      *P - *I {
        set parsed [expr {$section eq "CONN" && $count >= 3}]
      }
      default {
        if {$first in $header} {
          set parsed [expr {$section eq "header"}]
        } elseif {$section eq "NAME_MAP"} {
          set parsed [expr {$count == 2 && [regexp {^\*\d+$} $first]}]
        } elseif {$section eq "PORTS"} {
          set parsed [expr {$count >= 2 && [lindex $fields 1] in {I O B}}]
        } elseif {$section eq "CAP"} {
          set parsed [expr {$count in {3 4} && [string is integer -strict $first]
                            && [string is double -strict [lindex $fields end]]}]
        } elseif {$section eq "RES" && $count == 4 && [string is integer -strict $first]
                  && [string is double -strict [lindex $fields 3]]} {
          set resistance [expr {$resistance + [lindex $fields 3] * [dict get $unit R_UNIT]}]
          set parsed 1
        }
      }
    }
    if {!$parsed} {
      close $channel
      fail "[file tail $path] line $number is not understood in its $section section: [string range $line 0 120]"
    }
  }
  close $channel
  if {$section ni {nets}} {
    fail "[file tail $path] ends in its $section section"
  }
  return [list $nets $capacitance $resistance]
}

# Compare the totals
puts "views extraction: reading [file tail $views_spef] and $signoff_spef at $corner"
lassign [spef_totals $views_spef] views_nets views_cap views_res
lassign [spef_totals $signoff_spef] signoff_nets signoff_cap signoff_res
puts [format "views extraction: %-9s %8s %14s %16s" side nets "capacitance pF" "resistance kohm"]
puts [format "views extraction: %-9s %8d %14.4f %16.3f" views $views_nets [expr {$views_cap / 1e3}] [expr {$views_res / 1e3}]]
puts [format "views extraction: %-9s %8d %14.4f %16.3f" sign-off $signoff_nets [expr {$signoff_cap / 1e3}] [expr {$signoff_res / 1e3}]]

set problems {}
if {$views_nets != $signoff_nets} {
  lappend problems "$views_nets nets against sign-off's $signoff_nets"
}
foreach {what views signoff} [list capacitance $views_cap $signoff_cap resistance $views_res $signoff_res] {
  if {$signoff <= 0} {
    fail "sign-off's SPEF holds no $what"
  }
  set difference [expr {100.0 * ($views - $signoff) / $signoff + 0.0}]
  if {abs($difference) < 5e-5} {
    set difference 0.0
  }
  puts [format "views extraction: total %s %+.4f%% against sign-off's, tolerance %s%%" $what $difference $tolerance]
  if {abs($difference) > $tolerance} {
    lappend problems [format "total %s %+.4f%%, beyond %s%%" $what $difference $tolerance]
  }
}
if {[llength $problems]} {
  puts "views extraction: FAIL at $corner, [join $problems {, }]"
  exit 1
}
puts "views extraction: PASS at $corner"
