# Collector synthesis

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count 4

# Read the slow corner of each threshold flavour, then the macros
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach flavour $env(SYNTH_FLAVOURS) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $cell_libs
read_liberty $env(SYNTH_MACRO_LIBS)

# Bar small cells, scan cells, latches and flops without a scan twin
# Scan flops and lockup latches go in at layout, and every flop left here must
# have an SDFH twin: DFFHQx4 and the asynchronous DFFASRHQNx1 have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Gate register banks that share an enable
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# Read the design and its functional constraints
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Leave room for what layout loses, by a late derate 5% above the sign-off one
set_timing_derate -late 1.10

# Build and write the netlist with its hints for the equivalence check
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# Write the standard reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/electrical.txt

# Count cells by kind and threshold flavour
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  } elseif {[regexp {^ICG} $master]} {
    dict incr counts clock_gates
  } elseif {![regexp {_ASAP7_} $master]} {
    dict incr counts macros
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]

# Sum the area of standard cells and of macros
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_} [get_property $cell ref_name]]} {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  } else {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  }
}

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-30s %d" "cells" [dict get $counts total]]
puts $summary [format "%-30s %d" "standard cells" $standard]
puts $summary [format "%-30s %d" "flip-flops" [dict get $counts flops]]
puts $summary [format "%-30s %d" "clock gates" [dict get $counts clock_gates]]
puts $summary [format "%-30s %d" "macros" [dict get $counts macros]]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set share [expr {100.0 * [dict get $counts $flavour] / max($standard, 1)}]
  puts $summary [format "%-30s %d (%.1f%%)" "$name cells" [dict get $counts $flavour] $share]
}
puts $summary [format "%-30s %.1f" "standard cell area um2" $cell_area]
puts $summary [format "%-30s %.1f" "macro area um2" $macro_area]
puts $summary [format "%-30s %.1f" "unbuffered ideal slack ps" [worst_slack -max]]
close $summary
