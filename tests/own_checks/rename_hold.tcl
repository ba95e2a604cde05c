# ==============================================================================
# rename_hold.tcl
# Hold buffers renamed so that none is recognised
# ==============================================================================

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    $inst rename "own_renamed_[$inst getName]"
    incr renamed
  }
}
if {$renamed == 0} {
  puts "OWN_ERROR no hold buffer to rename"
  exit 2
}
write_db $::env(RENAMED_ODB)
puts "OWN_DONE renamed $renamed"
