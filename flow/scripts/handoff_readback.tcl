# ==============================================================================
# handoff_readback.tcl
# Hand-off constraints timed on the hand-off netlist
# ==============================================================================

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design csa
read_spef $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
if {![llength [all_clocks]]} { error "$::env(HANDOFF_SDC) defines no clock" }

# ------------------------------------------------------------------------------
# Worst slack, all paths and port paths
# ------------------------------------------------------------------------------

set figures [dict create setup [worst_slack -max] hold [worst_slack -min]]
if {abs([dict get $figures setup]) > 1e6 || abs([dict get $figures hold]) > 1e6} {
  error "$::env(HANDOFF_SDC) constrains no path"
}
set slacks {}
foreach {group ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    foreach {side figure} {max setup min hold} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      # An input that reaches no check still gets a slack, the negative of its delay
      if {$group eq "input" && ![llength [find_timing_paths -from $port -path_delay $side]]} continue
      dict set slacks $name $figure $slack
      if {![dict exists $figures ${group}_$figure] || $slack < [dict get $figures ${group}_$figure]} {
        dict set figures ${group}_$figure $slack
      }
    }
  }
}

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

set stream [open $::env(HANDOFF_SLACK) w]
dict for {figure slack} $figures {
  puts $stream [format "%s %.3f" $figure $slack]
  puts [format "%s at %s: %-13s %9.3f ps" $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $figure $slack]
}
close $stream

set stream [open $::env(HANDOFF_PORTS) w]
dict for {name figures} $slacks {
  foreach figure {setup hold} {
    if {[dict exists $figures $figure]} { puts $stream [format "%s %s %.3f" $name $figure [dict get $figures $figure]] }
  }
}
close $stream
