# Scan flop swap

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm $scan_en_port] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan swap: port $scan_en_port drives nothing"
}

# Replace every plain flop by its scan twin of the same drive and threshold
# voltage. The twin has two more pins, so the instance is made anew under the
# old name. SI loops back to the flop's own QN until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: $master has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en_net
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Hand every clock gate's test enable to scan enable, because the gates that
# synthesis adds come with it tied low and would stop the shift behind them
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en_net} continue
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]])} {
    error "scan swap: the test enable of [$inst getName] is driven by logic"
  }
  if {$net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en_net
  incr gates
}

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped, $gates clock gates joined to $scan_en_port"
