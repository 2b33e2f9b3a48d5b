# Timing models against flat timing, port by port

proc fail {text} {
  puts "views timing: FAIL, $text"
  exit 1
}

if {[llength $argv] < 3} {
  fail "usage: tclsh views_timing_compare.tcl TOLERANCE_PS FOLDER CORNER..."
}
set corners [lassign $argv tolerance folder]
if {![string is double -strict $tolerance]} {
  fail "the tolerance $tolerance is not a number"
}

# Differences whose cause is known, by port and kind of figure. A difference
# marked pessimistic passes only while the model stays on the safe side. An
# entry that explains no difference at any corner fails the check, so that
# it is restated or removed once its cause has gone.
set explained [dict create \
  rst_n [list setup any "The model holds the reset as a setup check against clk at the block's pin, which counts the block's clock insertion. The block bounds it by one period from the pin with the clock latency ignored, which is tighter by about that insertion."] \
  presetn [list setup any "The same as rst_n, against pclk."]]

# Take more entries from the environment, as the bad-input run does
if {[info exists ::env(VIEWS_TIMING_MORE_EXPLAINED)]} {
  if {[catch {dict size $::env(VIEWS_TIMING_MORE_EXPLAINED)}]} {
    fail "VIEWS_TIMING_MORE_EXPLAINED is not a list of ports and entries"
  }
  set explained [dict merge $explained $::env(VIEWS_TIMING_MORE_EXPLAINED)]
}

proc read_figures {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set figures {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {llength $line} count] || $count != 5} {
      close $channel
      fail "cannot read the line '$line' of $file"
    }
    lassign $line kind port edge clock value
    if {$kind in {constant unloaded insertion period}} {
      dict set figures [list $kind $port] $value
    } else {
      dict set figures [list $kind $port $edge] [list $clock $value]
    }
  }
  close $channel
  if {![dict size $figures]} {
    fail "$file holds no figures"
  }
  return $figures
}

# Tell whether a difference leaves the model on the safe side
proc pessimistic {kind difference} {
  expr {$kind eq "early" ? $difference < 0 : $difference > 0}
}

set names {setup "setup requirement" hold "hold requirement" late "clock to output, late" early "clock to output, early" capacitance "clock pin capacitance"}
set table {}
set failures 0
set explaining {}
foreach corner $corners {
  set flat [read_figures [file join $folder timing_${corner}_flat.txt]]
  set model [read_figures [file join $folder timing_${corner}_model.txt]]
  set faults {}
  set notes {}
  set worst {}
  set used {}
  set compared 0

  # Pair the figures of both sides
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key kind port edge
    if {$kind eq "insertion"} continue
    set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
    set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
    if {$kind in {constant unloaded period}} {
      if {$kind eq "unloaded" && $model_value eq "missing"} {
        lappend notes "$port drives nothing in the block"
      } elseif {$flat_value ne $model_value} {
        lappend faults "$port is $kind $flat_value flat and $model_value in the model"
      }
      continue
    }
    set entry ""
    if {[dict exists $explained $port] && $kind in [lindex [dict get $explained $port] 0]} {
      set entry [dict get $explained $port]
    }
    set flat_number [lindex $flat_value 1]
    set model_number [lindex $model_value 1]
    if {$flat_value eq "missing" && [dict exists $flat [list unloaded $port]]} continue
    if {![string is double -strict $flat_number] || ![string is double -strict $model_number]} {
      if {$flat_number eq $model_number} continue
      set text "$kind $port $edge: flat [expr {$flat_value eq "missing" ? "missing" : $flat_number}], model [expr {$model_value eq "missing" ? "missing" : $model_number}]"
      if {$entry ne "" && [lindex $entry 1] eq "any"} {
        dict lappend used $port $text
      } else {
        lappend faults $text
      }
      continue
    }
    if {[lindex $flat_value 0] ne [lindex $model_value 0]} {
      lappend faults "$kind $port $edge: timed against [lindex $flat_value 0] flat and [lindex $model_value 0] in the model"
      continue
    }
    incr compared
    set difference [expr {$model_number - $flat_number}]
    set text [format "%s %s %s: flat %.2f, model %.2f, %+.2f" $kind $port $edge $flat_number $model_number $difference]
    if {abs($difference) > $tolerance && $entry ne ""} {
      if {[lindex $entry 1] eq "any" || [pessimistic $kind $difference]} {
        dict lappend used $port $text
        continue
      }
    }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference "$port $edge"]
    }
    if {abs($difference) > $tolerance} {
      lappend faults $text
    }
  }

  # Print the corner
  if {![dict exists $flat [list period clk]]} {
    fail "[file join $folder timing_${corner}_flat.txt] gives no clk period"
  }
  puts "views timing: $corner, $compared figures compared at a clk period of [dict get $flat [list period clk]] ps, tolerance $tolerance ps"
  foreach {kind name} $names {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] difference where
      puts [format "views timing: %s %s, largest difference %+.2f %s (%s)" $corner $name $difference \
        [expr {$kind eq "capacitance" ? "fF" : "ps"}] $where]
    } else {
      puts "views timing: $corner $name, nothing compared"
      lappend faults "no $name compared"
    }
  }
  foreach note [lsort -unique $notes] {
    puts "views timing: $corner $note"
  }
  dict for {port texts} $used {
    dict set explaining $port 1
    puts "views timing: $corner explained, $port: [lindex [dict get $explained $port] 2]"
    foreach text $texts {
      puts "views timing: $corner   $text"
    }
  }
  foreach text $faults {
    puts "views timing: $corner difference beyond $tolerance ps, $text"
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  puts "views timing: $corner $verdict ([llength $faults] unexplained differences)"
  if {[llength $faults]} {
    incr failures
  }
  lappend table [list $corner $worst [dict size $used] $verdict [dict get $flat [list insertion clk]] [dict get $flat [list insertion pclk]]]
}

# Print the largest difference of each kind per corner
puts "views timing: largest difference, model less flat, explained ports aside"
puts [format "views timing: %-6s %9s %9s %9s %9s %9s %9s %9s %9s  %s" corner setup hold late early "clk fF" explained "clk ins" "pclk ins" verdict]
foreach row $table {
  lassign $row corner worst count verdict clock_insertion bus_insertion
  set cells {}
  foreach kind {setup hold late early capacitance} {
    if {[dict exists $worst $kind]} {
      lappend cells [format %+.2f [lindex [dict get $worst $kind] 0]]
    } else {
      lappend cells -
    }
  }
  puts [format "views timing: %-6s %9s %9s %9s %9s %9s %9d %9.1f %9.1f  %s" $corner {*}$cells $count $clock_insertion $bus_insertion $verdict]
}

# Fail on each entry that explained nothing
foreach port [dict keys $explained] {
  if {![dict exists $explaining $port]} {
    puts "views timing: FAIL, the entry for $port explains no difference at [join $corners {, }]: [lindex [dict get $explained $port] 2]"
    incr failures
  }
}
puts "views timing: [dict size $explained] explanation entries, [dict size $explaining] of them used ([join [dict keys $explaining] {, }])"
puts "views timing: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
