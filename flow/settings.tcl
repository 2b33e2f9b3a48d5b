# Collector layout settings

# Design and inputs
set design collector
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/collector.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func_900.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set monitor_lef [expr {[info exists ::env(MONITOR_LEF)] ? $::env(MONITOR_LEF) : "views/droop_monitor.lef"}]
set monitor_lib [expr {[info exists ::env(MONITOR_LIB)] ? $::env(MONITOR_LIB) : "views/droop_monitor_ss.lib"}]

# Options of the router's own, from its make include
set cts_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set repair_design_options [expr {[info exists ::env(REPAIR_DESIGN_ARGS)] ? $::env(REPAIR_DESIGN_ARGS) : ""}]

# Platform
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $platform_dir/lib/NLDM/fakeram_256x128.lib
set site asap7sc7p5t

# Cell libraries of one corner (SS, TT or FF), every threshold voltage
proc cell_libs {corner} {
  global platform_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                   SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt @ $corner] $group]
    }
  }
  return $libs
}

# Monitor view of one corner, beside the slow one
proc monitor_corner_lib {corner} {
  global monitor_lib
  string map [list _ss.lib _[string tolower $corner].lib] $monitor_lib
}

# Timing modes and corners. Placement repairs the functional mode at the slow
# corner, the later stages both modes at the slow and the fast corner.
set place_corners {SS}
set route_corners {SS FF}
set place_modes [list func $sdc_file]
set route_modes [list func $sdc_file shift $shift_sdc_file]

# Floorplan
set utilization 0.54
set aspect 1.6
set core_margin 1.62

# Keep the core of the RTL freeze, which the 54% starting utilization gave on
# the frozen netlist (51,954 cells, 11,579.6 um2 after the scan swap)
set frozen_core {206.334 332.100}
set sram_master fakeram_256x128
set monitor_master droop_monitor
set monitor_name u_monitor
set monitor_centre {0.40 0.55}
set monitor_halo 3.0
set macro_halo 3.0

# Macro columns, west to east, and rows, south to north (um)
set west_strip 26.0
set hold_room 5.0
set east_strip 14.0
set south_strip 14.0
set channel_ab_min 27.0
set channel_bc_min 14.0

# Macro map: row, pair, side and the instance path of each SRAM wrapper
set macro_map {
  north A west u_queue0/u_ram0        north A east u_queue0/u_ram1
  north B west u_line_store/u_bank0_buf0  north B east u_line_store/u_bank1_buf0
  north C west u_line_store/u_bank2_buf0  north C east u_line_store/u_bank3_buf0
  middle A west u_queue1/u_ram0       middle A east u_queue1/u_ram1
  middle B west u_queue2/u_ram0       middle B east u_queue2/u_ram1
  middle C west u_left_store/u_ram0   middle C east u_left_store/u_ram1
  south A west u_queue3/u_ram0        south A east u_queue3/u_ram1
  south B west u_line_store/u_bank0_buf1  south B east u_line_store/u_bank1_buf1
  south C west u_line_store/u_bank2_buf1  south C east u_line_store/u_bank3_buf1
}

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_keepout 5.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set grid_pin_layer M9

# Scan
set scan_chains 8
set scan_en_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer_master BUFx4_ASAP7_75t_R
set scan_out_gate_master AND2x2_ASAP7_75t_R
set scan_out_buffer_master BUFx2_ASAP7_75t_R
set scan_en_fanout 24
set scan_en_span 60.0
set sync_first_stage u_first
# A scan link longer than this (um, centre to centre) gets a buffer at its
# driver once the chains follow the tree (flow/scan_reorder.tcl)
set scan_link_span 40.0
set scan_link_buffer_master BUFx2_ASAP7_75t_R

# Placement and routing
set signal_layers M1-M7
set clock_layers M4-M7
set place_density 0.60
set place_setup_margin 80
set port_buffer_master BUFx4_ASAP7_75t_R
set input_delay_master HB4xp67_ASAP7_75t_R
set input_delay_ports {eng*_data* eng*_type* apb_paddr* apb_pwdata*}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Spare cells
set spare_kinds {
  sdfh SDFHx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  ao21 AO21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 2
  tiehi TIEHIx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
}
set spare_clusters 44
set spare_reach 40.0
set spare_rounds 4
set spare_clock_voters 16

# Clock tree
set clock_ports {clk pclk}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_limit 12

# Delay pclk past clk's mean by this much at SS (ps). With pclk at the mean,
# the handshakes' payload missed hold in shift mode by up to 15 ps at FF, and
# the repair gave those paths some 230 cells.
set clock_balance_margin 30

# Early branches: each gate, the mean offset of its loads from clk's mean
# arrival at SS, and the largest offset of any one (0 for none), in ps.
# Placement reads the offsets too, as the early clock of those loads.
set early_gates {
  u_ingress*.u_data_gate.u_cell -48 53
  u_queue*.u_ram_gate.u_cell -90 0
}

# A gate whose macros take write data on these pins aims them this far (ps)
# ahead of the registers that drive the data, at FF. On run 46, with every
# queue's macros 60 ps early at SS, three queues led the beat registers of
# their engine by 13 to 17 ps at FF and queue 2 trailed them by 3 ps, and
# 165 of queue 2's write-data pins missed hold by up to 20 ps before repair.
# The macros' target at SS above then only ranks the choices tried.
set early_write_pins wd_in*
set early_write_lead 25
set early_buffer BUFx8_ASAP7_75t_R

# Early clock gates at placement: each gate and the lead in ps of its clock
# pin, once the tree is built, on the launch reference of the input budgets
# at SS, derates included. Run 44 had 226 to 244 ps at the data gates and
# 201 to 209 at the ram gates. Placement gives these pins the setup
# uncertainty of the specification plus the lead (flow/early_gates_place.tcl).
set setup_uncertainty 40
set early_gate_leads {
  u_ingress*.u_data_gate.u_cell 240
  u_queue*.u_ram_gate.u_cell 205
}
set early_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set early_buffer_ps 35
set early_wire_ps_per_um 0.25
set early_tries 6
set early_direct_um 30

# Repair hold to the largest move of hold slack between the tree stage and
# the extracted layout, the 1st percentile of each endpoint class with
# estimates from the extraction rules (SRAM inputs, 7.0 ps)
set hold_margin 7
set hold_buffer_percent 40

# Let hold repair alone use the two longest delay cells, which the bar on
# *xp* cells above would keep out, so that a path that needs some 30 to 60 ps
# takes one cell rather than two or three short ones
set hold_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing. Signals may use M1 to M7, but the router starts at M2, because M1
# holds the cells' pins and a router wire on M1 beside a pin's contact breaks
# the rule that a V0 lands on M1 of exactly its width.
set route_signal_layers M2-M7
set extraction_rules $platform_dir/rcx_patterns.rules
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set eco_hold_margin 5

# Views for the next level
set views_dir $flow_dir/views
