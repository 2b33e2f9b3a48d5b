# Parasitics with an inductance section in the first net

lassign $argv source target
set in [open $source]
set out [open $target w]
set node ""
set added 0
while {[gets $in line] >= 0} {
  # Add a section that the extractor never writes before the first net's end
  if {!$added} {
    regexp {^1 (\S+) } $line -> node
    if {[regexp {^\*END} $line]} {
      puts $out "*INDUC"
      puts $out "1 $node $node 0.001"
      set added 1
    }
  }
  puts $out $line
}
close $in
close $out
puts "bad input: an inductance section on $node added to $target"
