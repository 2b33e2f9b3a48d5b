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
  # The buffer may be of any threshold flavour, and the inverter keeps it
  if {$changed eq "" && [regexp {\.Y\(eng0_ready\)} $text] &&
      [regexp {^(\s*)BUFx\w+_ASAP7_75t_(R|L|SL)(\s+)(\S+)} $text -> lead flavour gap name]} {
    regsub {^(\s*)BUFx\w+_ASAP7_75t_(R|L|SL)} $text {\1INVx2_ASAP7_75t_\2} text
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
