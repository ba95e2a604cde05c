# ==============================================================================
# cell_inventory.tcl
# Every instance with its master, type, area and source
# ==============================================================================

if {![info exists ::env(OWN_CSV)] || $::env(OWN_CSV) eq ""} {
  puts "OWN_ERROR OWN_CSV is not set"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "OWN_ERROR no block in the database"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

set stream [open $::env(OWN_CSV) w]
puts $stream [join {instance master type area_um2 source} "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $stream [join [list [$inst getName] [$master getName] [$master getType] [format %.5f $area] [$inst getSourceType]] "\t"]
}
close $stream
puts "OWN_DONE [llength [$block getInsts]] instances"
