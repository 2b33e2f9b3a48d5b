# Monitor view with a later clock to output

lassign $argv source target
set in [open $source]
set text [read $in]
close $in
set count [regsub -all {(cell_(rise|fall) \(scalar\) \{\s*values \()"240"} $text {\1"250"} text]
set out [open $target w]
puts -nonewline $out $text
close $out
puts "bad input: $count clock to output figures set to 250 ps in $target"
