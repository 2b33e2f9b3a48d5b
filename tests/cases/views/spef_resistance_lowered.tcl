# Parasitics with every resistance 1% lower

lassign $argv source target
set in [open $source]
set out [open $target w]
set section ""
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*(RES|END)\s*$} $line -> section]} {
    puts $out $line
    continue
  }

  # Lower the value of each resistor of a net
  if {$section eq "RES" && [llength [set fields [split [string trim $line]]]] == 4} {
    lset fields 3 [format %g [expr {[lindex $fields 3] * 0.99}]]
    set line [join $fields]
    incr changed
  }
  puts $out $line
}
close $in
close $out
puts "bad input: $changed resistors lowered by 1% in $target"
