# Timing model with one setup figure raised

lassign $argv source target
set in [open $source]
set out [open $target w]
set pin ""
set raising 0
set changed 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set raising 0
  }
  if {[regexp {timing_type : (\w+)} $line -> type]} {
    set raising [expr {$pin eq "eng0_valid" && $type eq "setup_rising"}]
  }

  # Add 50 ps to every value of the setup tables of eng0_valid
  if {$raising && [regexp {"([-0-9.,]+)"} $line -> numbers]} {
    set raised [join [lmap number [split $numbers ,] { format %.2f [expr {$number + 50.0}] }] ,]
    set line [string map [list "\"$numbers\"" "\"$raised\""] $line]
    incr changed
  }
  puts $out $line
}
close $in
close $out
puts "bad input: $changed rows of the setup tables of eng0_valid raised by 50 ps in $target"
