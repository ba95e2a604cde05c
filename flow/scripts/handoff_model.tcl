# ==============================================================================
# handoff_model.tcl
# Timing view of the block timed in a one-instance top
# ==============================================================================

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
foreach lib $::env(HANDOFF_CELL_LIBS) { read_liberty $lib }

# The late view serves maximum delays and the early view minimum delays. The
# raw view is both.
if {$::env(HANDOFF_LATE_LIB) eq $::env(HANDOFF_EARLY_LIB)} {
  read_liberty $::env(HANDOFF_LATE_LIB)
} else {
  read_liberty -max $::env(HANDOFF_LATE_LIB)
  read_liberty -min $::env(HANDOFF_EARLY_LIB)
}

set cell [get_lib_cells -quiet */csa]
if {![llength $cell]} { error "$::env(HANDOFF_LATE_LIB) has no cell csa" }

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# A bus stands beside its bits among the pins, so buses are rebuilt from bits
set buses {}
set directions {}
foreach pin [get_lib_pins -of_objects [lindex $cell 0]] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max($bit, [dict get $buses $base]) : $bit}]
    dict set directions $base $direction
  } elseif {![dict exists $directions $name]} {
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  if {$direction ni {input output}} { error "pin $name of the view is of direction $direction" }
  set range [expr {[dict exists $buses $name] ? "\[[dict get $buses $name]:0\] " : ""}]
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set stream [open $::env(HANDOFF_TOP) w]
puts $stream "module csa_top ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  csa u_csa ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $::env(HANDOFF_TOP)
link_design csa_top
read_sdc $::env(HANDOFF_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]
set lines [write_port_slacks $::env(HANDOFF_PORTS)]
if {![llength $lines]} { error "the view times no port with $::env(HANDOFF_SDC)" }
puts [format "view timed with %s: %d port slacks, worst setup %.3f ps, worst hold %.3f ps" \
  [file tail $::env(HANDOFF_SDC)] [llength $lines] [worst_slack -max] [worst_slack -min]]
