# Via resistances without V6

lassign $argv source target
set in [open $source]
set out [open $target w]
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+V6\s} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
puts "bad input: $dropped line of V6 left out of $target"
