# Placed design with broken spare clusters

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
set core [$block getCoreArea]

# Group the spares by cluster, with the height of each cluster's first cell
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 4} {
  error "bad input: $source_def has [dict size $clusters] spare clusters, too few to break"
}

# Remove every cluster in the north quarter of the core
set north [expr {[$core yMax] - [$core dy] / 4}]
set removed 0
dict for {cluster insts} $clusters {
  if {[[[lindex $insts 0] getBBox] yMin] > $north} {
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
    dict unset clusters $cluster
    incr removed
  }
}
puts "bad input: removed the $removed clusters north of [expr {$north / 1000.0}] um"
set kept [lsort -integer [dict keys $clusters]]

# Remove the high tie cell of one cluster
set cluster [lindex $kept 0]
odb::dbInst_destroy [$block findInst spare_c${cluster}_tiehi]
puts "bad input: removed spare_c${cluster}_tiehi"

# Move a spare inverter against the monitor's west edge
set cluster [lindex $kept 1]
set monitor [[$block findInst $monitor_name] getBBox]
set inst [$block findInst spare_c${cluster}_inv_0]
$inst setLocation [expr {[$monitor xMin] - 1000}] [$monitor yMin]
puts "bad input: moved spare_c${cluster}_inv_0 into the monitor's keep-out"

# Take the spare name from a flop, which puts a scan flop off the chains
set cluster [lindex $kept 2]
[$block findInst spare_c${cluster}_sdfh_0] rename extra_c${cluster}_sdfh_0
puts "bad input: renamed spare_c${cluster}_sdfh_0 to extra_c${cluster}_sdfh_0"

write_def $target_def
puts "bad input: wrote $target_def"
