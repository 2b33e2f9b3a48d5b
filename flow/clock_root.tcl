# Clock root at the port

# The tree builder puts a clock's root buffer among its sinks, so the port
# alone drove up to 97 um of wire to it: 10.7 fF of the 11.8 fF that clk
# showed the next level. A Liberty model holds a clock pin as one lumped
# load, and its arcs start from a clean ramp at the pin, so a model of such
# a block times its registers a few picoseconds off flat timing of the same
# layout. Move the one buffer that the port drives into the row next to the
# pin, so that the wire runs behind the buffer, inside the block.
#
# Set clock_root_port to the clock port before sourcing this file.
source flow/pin_place.tcl
set block [ord::get_db_block]
set port [$block findBTerm $clock_root_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock root: no net on the port $clock_root_port"
}
set loads [lsearch -all -inline -not -exact [lmap iterm [[$port getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : ""}
}] ""]
if {[llength $loads] != 1} {
  error "clock root: the port $clock_root_port drives [llength $loads] pins, not one buffer"
}
set root [[lindex $loads 0] getInst]
set master [[$root getMaster] getName]
if {$master ni [concat $clock_buffers [list $clock_balance_buffer]]} {
  error "clock root: the port $clock_root_port drives [$root getName] ($master), not a clock buffer"
}

# Place it at the pin
set units [$block getDbUnitsPerMicron]
set old_x [[$root getBBox] xMin]
set old_y [[$root getBBox] yMin]
set distance [place_at_pin $root $port]
puts [format "clock root: %s (%s) on %s moved from (%.2f, %.2f) to (%.2f, %.2f), %.2f um from the pin" \
  [$root getName] $master $clock_root_port [expr {double($old_x) / $units}] [expr {double($old_y) / $units}] \
  [expr {double([[$root getBBox] xMin]) / $units}] [expr {double([[$root getBBox] yMin]) / $units}] [expr {double($distance) / $units}]]
