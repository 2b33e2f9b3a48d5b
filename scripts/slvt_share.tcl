# SLVT share of the standard cells

proc fail {text} {
  puts "slvt share: FAIL, $text"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh slvt_share.tcl LIMIT_PCT NETLIST.v|LAYOUT.def"
}
lassign $argv limit_pct path
if {![string is double -strict $limit_pct]} {
  fail "the limit $limit_pct is not a number"
}
if {![file readable $path]} {
  fail "cannot read $path"
}

# Collect the master of every instance
set masters {}
set channel [open $path]
if {[string match *.def $path]} {
  set declared -1
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside && [regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    } elseif {$inside && ![regexp {^\s*(\+|;|$)} $line]} {
      fail "cannot read the line '[string trim $line]' of the components"
    }
  }
  if {$declared < 0} {
    fail "$path has no COMPONENTS section"
  }
  if {[llength $masters] != $declared} {
    fail "$path declares $declared components and lists [llength $masters]"
  }
} elseif {[string match *.v $path]} {
  set modules 0
  set open_statement 0
  set in_comment 0
  while {[gets $channel line] >= 0} {

    # Drop comments
    if {$in_comment} {
      set end [string first "*/" $line]
      if {$end < 0} continue
      set line [string range $line [expr {$end + 2}] end]
      set in_comment 0
    }
    regsub -all {/\*.*?\*/} $line {} line
    if {[set start [string first "/*" $line]] >= 0} {
      set line [string range $line 0 [expr {$start - 1}]]
      set in_comment 1
    }
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {!$open_statement} {
      if {[regexp {^endmodule\M} $line]} {
        continue
      } elseif {[regexp {^module\M} $line]} {
        incr modules
      } elseif {[regexp {^(input|output|inout|wire|assign|supply0|supply1|tri|reg)\M} $line]} {
      } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master]} {
        lappend masters $master
      } else {
        fail "cannot read the line '[string range $line 0 80]'"
      }
    }
    set open_statement [expr {[string index $line end] ne ";"}]
  }
  if {$modules != 1} {
    fail "$path holds $modules modules, and only a flat netlist can be counted"
  }
} else {
  fail "$path is neither a Verilog netlist (.v) nor a DEF"
}
close $channel

# Count the cells by threshold voltage
# Taps, fill and decap have no function, so they are left out like the macros.
array set count {R 0 L 0 SL 0 SRAM 0}
set physical 0
set others {}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    incr count($flavour)
  } else {
    lappend others $master
  }
}
set cells [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {!$cells} {
  fail "no standard cell found in $path"
}
set share_pct [expr {100.0 * $count(SL) / $cells}]
puts "slvt share: $path"
puts [format "slvt share: %d standard cells: %d RVT, %d LVT, %d SLVT, %d SRAM flavour" \
  $cells $count(R) $count(L) $count(SL) $count(SRAM)]
puts "slvt share: not counted: $physical taps, fill and decap cells, [llength $others] macros and other cells ([lsort -unique $others])"
puts [format "slvt share: %.2f%% of the standard cells are SLVT, limit %s%%" $share_pct $limit_pct]
set verdict [expr {$share_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts "slvt share: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
