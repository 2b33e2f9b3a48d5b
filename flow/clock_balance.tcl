# Bus clock delay

# In scan shift the tester drives clk and pclk in phase, and pclk's small
# tree reaches its registers well before clk's, so every path from pclk to
# clk misses hold by the gap. Delay pclk at its root with a chain of buffers
# until its mean arrival at the slow corner passes clk's by the margin,
# since the paths with the least logic run from pclk to clk. In functional use the clocks
# are unrelated and the delay costs nothing.
set block [ord::get_db_block]
set db [ord::get_db]
set balance_master [$db findMaster $clock_balance_buffer]
set target [expr {[mean_clock_arrival clk func_SS] + $clock_balance_margin}]
set arrival [mean_clock_arrival pclk func_SS]
set port_net [[$block findBTerm pclk] getNet]
set added 0
while {$arrival < $target} {
  if {$added >= $clock_balance_limit} {
    error "clock balance: pclk still arrives [format %.1f [expr {$target - $arrival}]] ps before clk after $added buffers"
  }

  # Move the port's loads behind a new buffer placed at the first of them
  set loads [lsearch -all -inline -not -exact [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  set buffer [odb::dbInst_create $block $balance_master pclk_delay_$added]
  set net [odb::dbNet_create $block pclk_delay_${added}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer getFirstOutput] connect $net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  set arrival [mean_clock_arrival pclk func_SS]
}
puts "clock balance: $added buffers on pclk, mean arrival [format %.1f $arrival] ps against [format %.1f $target] ps of clk"
