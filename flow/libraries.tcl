# Technology, cells and macros

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $monitor_lef

# Read the views of every corner of the stage. The SRAM has a typical view
# only, which serves every corner.
if {![info exists stage_corners]} {
  set stage_corners $place_corners
}
if {![info exists stage_modes]} {
  set stage_modes $place_modes
}
set read_libs {}
foreach corner $stage_corners {
  set corner_libs($corner) [concat [cell_libs $corner] [list $sram_lib [monitor_corner_lib $corner]]]
  foreach lib $corner_libs($corner) {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}

# Time every mode of the stage at every corner
foreach {mode file} $stage_modes {
  set_mode $mode
  foreach corner $stage_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
set_mode [lindex $stage_modes 0]
