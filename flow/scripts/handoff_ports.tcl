# ==============================================================================
# handoff_ports.tcl
# Setup and hold slack of each port
# ==============================================================================

# Writes one line per port and figure, "name group figure slack" in ps, and
# returns the same lines as a list. Inputs that reach no check are left out.
proc write_port_slacks {path} {
  set lines {}
  foreach {group ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
      foreach {side figure} {max setup min hold} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        # An input that reaches no check still gets a slack, the negative of its delay
        if {$group eq "input" && ![llength [find_timing_paths -from $port -path_delay $side]]} continue
        lappend lines [list [get_full_name $port] $group $figure $slack]
      }
    }
  }

  set stream [open $path w]
  foreach line $lines {
    lassign $line name group figure slack
    puts $stream [format "%s %s %s %.3f" $name $group $figure $slack]
  }
  close $stream
  return $lines
}
