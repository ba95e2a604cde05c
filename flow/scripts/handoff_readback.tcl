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
source [file join [file dirname [info script]] handoff_ports.tcl]
foreach line [write_port_slacks $::env(HANDOFF_PORTS)] {
  lassign $line name group figure slack
  if {![dict exists $figures ${group}_$figure] || $slack < [dict get $figures ${group}_$figure]} {
    dict set figures ${group}_$figure $slack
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
