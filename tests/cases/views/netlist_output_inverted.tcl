# Netlist with the buffer of one output turned into an inverter

lassign $argv source target
set in [open $source]
set out [open $target w]
set statement {}
set changed ""
while {[gets $in line] >= 0} {
  lappend statement $line
  if {[string index [string trimright $line] end] ne ";"} continue

  # Invert eng0_ready at the buffer that drives the port
  set text [join $statement \n]
  if {$changed eq "" && [regexp {\.Y\(eng0_ready\)} $text] &&
      [regexp {^(\s*)BUFx\w+_ASAP7_75t_R(\s+)(\S+)} $text -> lead gap name]} {
    regsub {^(\s*)BUFx\w+_ASAP7_75t_R} $text {\1INVx2_ASAP7_75t_R} text
    set changed $name
  }
  puts $out $text
  set statement {}
}
if {[llength $statement]} {
  puts $out [join $statement \n]
}
close $in
close $out
if {$changed eq ""} {
  puts "bad input: no buffer drives eng0_ready in $source"
  exit 1
}
puts "bad input: $changed, the buffer of eng0_ready, turned into an INVx2 in $target"
