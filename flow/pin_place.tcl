# Place a cell in the row next to a pin

# Put inst in the row nearest to the centre of the pin of bterm, as close to
# the pin as the row allows, and return the distance in database units. The
# next legalization finds it a free site nearby.
proc place_at_pin {inst bterm} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + min(abs([$box yMin] - $pin_y), abs([$box yMax] - $pin_y))}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "place at pin: the block has no rows"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $distance
}
