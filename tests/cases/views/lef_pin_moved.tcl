# Abstract with one engine pin moved east

lassign $argv source target
set in [open $source]
set out [open $target w]
set width ""
set moving 0
while {[gets $in line] >= 0} {
  regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
  if {[regexp {^\s*PIN eng1_valid\s*$} $line]} {
    set moving 1
  }

  # Put the pin's shape against the east edge at the same height
  if {$moving && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead left bottom right top]} {
    set depth [expr {$right - $left}]
    set line [format "%s%.3f %s %.3f %s ;" $lead [expr {$width - $depth}] $bottom $width $top]
  }
  if {[regexp {^\s*END eng1_valid\s*$} $line]} {
    set moving 0
  }
  puts $out $line
}
close $in
close $out
puts "bad input: eng1_valid moved to the east edge in $target"
