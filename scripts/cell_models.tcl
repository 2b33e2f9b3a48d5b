# Clock gate and physical cell models

if {[llength $argv] < 2} {
  puts "cell models: FAIL, usage: tclsh cell_models.tcl OUT.v LIBERTY... LEF..."
  exit 1
}
set out_path [lindex $argv 0]
set libraries [lsearch -all -inline -regexp [lrange $argv 1 end] {\.lib(\.gz)?$}]
set lefs [lsearch -all -inline -glob [lrange $argv 1 end] *.lef]
if {![llength $libraries] || ![llength $lefs]} {
  puts "cell models: FAIL, need Liberty and LEF files"
  exit 1
}

proc read_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Find the clock gates and their pins
# Yosys builds no model of these, since their Liberty gives no function.
set gates [dict create]
foreach path $libraries {
  set text [read_text $path]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([^)"\s]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set name_range [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$name_range]
    set from [lindex $starts [expr {2 * $index}] 1]
    set to [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : [string length $text]}]
    set body [string range $text $from $to]
    if {![regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $body -> kind]} continue
    if {$kind ne "latch_posedge_precontrol"} {
      puts "cell models: FAIL, $name in $path is a clock gate of kind $kind, which has no model here"
      exit 1
    }
    # Take the pins that are not internal state
    set pins {}
    set pin_starts [regexp -all -indices -inline {\n\s*pin\s*\(\s*"?\w+"?\s*\)} $body]
    foreach start $pin_starts next [concat [lrange $pin_starts 1 end] [list [list [string length $body] 0]]] {
      set pin_body [string range $body [lindex $start 0] [lindex $next 0]]
      regexp {pin\s*\(\s*"?(\w+)"?} $pin_body -> pin
      if {![regexp {direction\s*:\s*"?internal} $pin_body]} {
        lappend pins $pin
      }
    }
    if {[lsort $pins] ne {CLK ENA GCLK SE}} {
      puts "cell models: FAIL, clock gate $name has pins {$pins}, expected CLK ENA SE GCLK"
      exit 1
    }
    dict set gates $name $path
  }
}

# Find the cells that have no signal pin
set physical {}
foreach path $lefs {
  set macro ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set signals 0
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin] && $pin ni {VDD VSS}} {
      incr signals
    } elseif {$macro ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
      if {!$signals} {
        lappend physical $macro
      }
      set macro ""
    }
  }
}
set physical [lsort -unique $physical]

# Write the models
# The latch is open while CLK is low, so the enable settles before the rising
# edge, and GCLK follows CLK while the latched enable is high.
set out [open $out_path w]
foreach name [lsort [dict keys $gates]] {
  puts $out "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $out "  reg enabled;"
  puts $out "  always @* if (!CLK) enabled = ENA | SE;"
  puts $out "  assign GCLK = CLK & enabled;"
  puts $out "endmodule"
  puts $out ""
}
foreach name $physical {
  puts $out "module $name;"
  puts $out "endmodule"
  puts $out ""
}
close $out
puts "cell models: [dict size $gates] clock gates and [llength $physical] physical cells written to $out_path"
