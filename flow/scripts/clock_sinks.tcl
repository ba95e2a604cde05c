# ==============================================================================
# clock_sinks.tcl
# Placement centre of a group of clock sinks
# ==============================================================================

# Mean location of the instances of the given iterms (database units)
proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}
