# ==============================================================================
# timing.tcl
# One mode at one corner, with extracted parasitics
# ==============================================================================

# The ECO is judged by the sign-off modes' own constraints, one corner a
# session. The flow constraints time scan_en at the core period, which
# neither mode does (closure10).
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)

# Port budgets count from the mean clock arrival of the built tree, which
# the constraints read as they are sourced
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

set tag "$::env(ECO_MODE) $::env(ECO_CORNER)"
puts "ECO_WORST $tag setup [ps [sta::worst_slack_cmd max]] hold [ps [sta::worst_slack_cmd min]]"

# Changed endpoints and the paths through them
set block [ord::get_db_block]
foreach name $::env(ECO_ENDPOINTS) {
  lassign [split $name /] inst_name pin_name
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if { [llength $pin] == 0 } {
    puts "ECO_ERROR endpoint $name not found"
    continue
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  puts "ECO_ENDPOINT $tag $name setup [format %.1f $setup] hold [format %.1f $hold]"
}

report_checks -path_delay max -group_path_count 3 -format end -fields {slew cap}
report_checks -path_delay min -group_path_count 3 -format end
puts "ECO_DONE $tag"
