# Floorplan stage

source flow/settings.tcl
source flow/libraries.tcl

# Read the netlist and constraints
read_verilog $netlist
link_design $design
source flow/constraints.tcl

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Size the core from the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve (w - 2m)(aspect w - 2m) = core area for the die width w, then snap the
# core to whole sites and rows
set margin $core_margin
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $row_height) * $row_height}]
puts [format "floorplan: the starting utilization asks for a core of %.3f x %.3f um" $core_width $core_height]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2 after the scan swap, macros %.1f um2, core %.3f x %.3f um, utilization %.2f %%, aspect %.4f" \
        $cell_area $macro_area $core_width $core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]

# Place macros and cut rows around them
source flow/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins
source flow/pins.tcl

# Build the power grid and check both nets
source flow/pdn.tcl
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the stage
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
