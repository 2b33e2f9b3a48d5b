Routing: spacing between paired SRAMs
=====================================

The first detailed route (54,087 cells) ended with nine markers, one along
the seam of each SRAM pair::

   Violations left: 9 Metal Spacing on M4.
     1 at ( 44.37 15.12 ) - ( 44.39 99.12 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9916] 3942 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted

A full rule check of the routed database gave 3,951 markers, all M4 spacing:
9 between the two macros of a pair and 3,942 between the M4 supply pins of one
macro and the obstruction of its partner. The sign-off routing check counts
both kinds.

The floorplan put the east macro of a pair one macro width east of the west
one, then snapped it to the site grid, which left a gap of 20 nm. The SRAM's
obstruction covers M4 to its edge, and its M4 supply pins (96 nm wide) end
48 nm short of it. The technology asks 72 nm between wide M4 shapes, so the
pin ends stood 68 nm from the partner's obstruction, and the two obstructions
20 nm apart.

The macro script now takes the wide-metal spacing of M4 from the technology
(72 nm) and rounds the east macro's offset up to whole sites, which leaves a
gap of 74 nm. The floorplan check still finds each macro's partner at its
back, within 0.1 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - Markers not counted by the router
     - Setup (ps)
     - Hold (ps)
   * - Pairs 20 nm apart
     - 9
     - 3,942
     - +128.1
     - +8.6
   * - Pairs 74 nm apart
     - 0
     - 0
     - +135.0
     - +8.7

The second run then stopped in the final stage, because the rows of each
threshold voltage need their own filler cells::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler list now names the fillers of all three threshold voltages.
