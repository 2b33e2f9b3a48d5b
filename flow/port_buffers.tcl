# Port buffers at the pins

# Timing-driven global placement repairs the design as it goes, and where it
# put a buffer on an input's net, port buffering leaves that port alone. Such
# a buffer sits near the logic: eng1_valid drove 107 um of wire to its one.
# A Liberty model holds a pin as one lumped load, so the model of the block
# then times that port several picoseconds off flat timing. Give each such
# input a port buffer in the row next to its pin, and keep every net from a
# pin to its port buffer as it is, so that later repairs buffer behind the
# port buffer instead. Clock ports are left to the tree builder, and ports
# that drive no buffer (those held constant by the constraints, which port
# buffering skips) are left as they stand.
source flow/pin_place.tcl
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $port_buffer_master]
set added 0
set kept 0
set left {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set cell [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
  if {$cell eq "" || ![string match BUF* [[$cell getMaster] getName]]} {
    lappend left [$bterm getName]
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [$cell getMaster] ne $port_master} {
    set name port_buffer_$added
    set buffer [odb::dbInst_create $block $port_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    set load [lindex $iterms 0]
    $load disconnect
    $load connect $out
    [$buffer getFirstOutput] connect $out
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    place_at_pin $buffer $bterm
    incr added
  }
  $net setDoNotTouch 1
  incr kept
}
puts "port buffers: $added added at their pins, $kept port nets kept, [llength $left] ports left as they stand: [lsort -dictionary $left]"
