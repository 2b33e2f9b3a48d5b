# Parasitics with the first net left out

lassign $argv source target
set in [open $source]
set out [open $target w]
set skipping 0
set dropped ""
while {[gets $in line] >= 0} {
  if {$dropped eq "" && [regexp {^\*D_NET\s+(\S+)} $line -> dropped]} {
    set skipping 1
  }
  if {$skipping} {
    if {[regexp {^\*END} $line]} {
      set skipping 0
    }
    continue
  }
  puts $out $line
}
close $in
close $out
puts "bad input: net $dropped of the name map left out of $target"
