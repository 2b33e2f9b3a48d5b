# Placed design with a spare flop's clock tied low

source flow/settings.tcl
set source_def $::env(BAD_SOURCE_DEF)
set target_def $::env(BAD_DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $monitor_lef
read_def $source_def
set block [ord::get_db_block]

# Move the clock pin of cluster 0's first flop onto the cluster's low net
set flop [$block findInst spare_c0_sdfh_0]
set low [$block findNet spare_c0_low]
if {$flop eq "NULL" || $low eq "NULL"} {
  error "bad input: $source_def has no spare_c0_sdfh_0 or spare_c0_low"
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $low
puts "bad input: tied the clock of spare_c0_sdfh_0 to spare_c0_low"

write_def $target_def
puts "bad input: wrote $target_def"
