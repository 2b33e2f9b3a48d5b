# Scan chain trace

proc fail {text} {
  puts "scan trace: FAIL, $text"
  exit 1
}

foreach name {SCAN_LEFS SCAN_NETLIST SCAN_CHAINS SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(SCAN_LEFS) $::env(SCAN_NETLIST)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set expected_chains $::env(SCAN_CHAINS)

# Read the netlist
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
# Link by LEF alone, since tracing needs no timing
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design collector
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
puts "scan trace: $instances instances in [file tail $::env(SCAN_NETLIST)]"

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "the port $name is missing or drives nothing"
  }
  return [$bterm getNet]
}

# The port that drives a net through buffers and an even number of
# inverters, or a description of what else lies on the way
proc enable_source {net} {
  set inversions 0
  for {set steps 0} {$steps < 64} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "[$bterm getName] inverted" : [$bterm getName]}]
      }
    }
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1} {
      return "a net with [llength $drivers] drivers ([$net getName])"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return "[$inst getName] ($master)"
    }
    set net [pin_net $inst A]
  }
  return "a buffer chain longer than 64 cells"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Count the ports of the chains
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains != $expected_chains} {
  fail "the netlist has $chains scan outputs, and $expected_chains chains are expected"
}

# Walk each chain from scan_out back to scan_in
set on_chain [dict create]
set args "+chains=$chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net "scan_out\[$chain\]"]
  set flops 0
  set latches 0
  set buffers 0
  set gates 0
  set inversions 0
  set steps 0
  while 1 {
    set inputs [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}
    }]
    if {[llength $inputs]} {
      if {$inputs ne [list "scan_in\[$chain\]"]} {
        fail "chain $chain starts at the port $inputs, not at scan_in\[$chain\]"
      }
      break
    }
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1} {
      fail "chain $chain reaches the net [$net getName], which has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    if {[incr steps] > $instances} {
      fail "chain $chain runs in a loop"
    }

    # Step back through the cell that drives the net
    # A flop's QN inverts what it shifts, and a lockup latch passes its D.
    if {[regexp {^SDFH} $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        fail "[$inst getName] lies on chain [dict get $on_chain [$inst getName]] and on chain $chain"
      }
      dict set on_chain [$inst getName] $chain
      incr flops
      if {$output eq "QN"} {
        incr inversions
      } elseif {$output ne "Q"} {
        fail "chain $chain leaves the flop [$inst getName] ($master) from $output"
      }
      set net [pin_net $inst SI]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      incr latches
      set net [pin_net $inst D]
    } elseif {[regexp {^AND2} $master]} {
      # The gate at the end of a chain: the chain on A, scan enable on B
      set enable [enable_source [pin_net $inst B]]
      if {$enable ne "scan_en"} {
        fail "chain $chain passes through [$inst getName] ($master), whose B is driven from $enable, not from scan_en"
      }
      incr gates
      set net [pin_net $inst A]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      incr buffers
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr buffers
      incr inversions
      set net [pin_net $inst A]
    } else {
      fail "chain $chain passes through [$inst getName] ($master), which is not a scan flop, lockup latch, buffer or inverter"
    }
  }
  if {!$flops} {
    fail "chain $chain holds no flop"
  }
  if {$gates != 1} {
    fail "chain $chain passes through $gates gates with scan enable, and one is expected at its end"
  }
  set invert [expr {$inversions % 2}]
  puts "scan trace: chain $chain has $flops flops, $latches lockup latches, $buffers buffers and inverters, $gates gate, [expr {$invert ? "inverting" : "not inverting"}]"
  append args " +length_$chain=$flops +invert_$chain=$invert"
}

# Check that every flop is a scan flop on a chain. The spare flops stay off
# the chains by design, and are exempt by name alone.
set off_chain {}
set plain {}
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr spares
  } elseif {[regexp {^SDF} $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan trace: [dict size $on_chain] scan flops on the chains, [llength $off_chain] off them, $spares spare cells off them, [llength $plain] flops without scan"
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops lie on no chain, for example [lrange $off_chain 0 2]"
}
if {[llength $plain]} {
  fail "[llength $plain] flops have no scan input, for example [lrange $plain 0 2]"
}

set out [open $::env(SCAN_OUT) w]
puts $out $args
close $out
puts "scan trace: wrote $::env(SCAN_OUT)"
