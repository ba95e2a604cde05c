# ==============================================================================
# cts_macro_lib.tcl
# Macro Liberty copy with the clock-tree path
# ==============================================================================

# Usage: tclsh cts_macro_lib.tcl SOURCE TARGET DELAY_NS
lassign $argv source target delay

set input [open $source r]
set text  [read $input]
close $input

set arcs [format {
        timing() {
            timing_type : max_clock_tree_path;
            timing_sense : positive_unate;
            cell_rise(scalar) { values ("%1$s"); }
            cell_fall(scalar) { values ("%1$s"); }
        }
        timing() {
            timing_type : min_clock_tree_path;
            timing_sense : positive_unate;
            cell_rise(scalar) { values ("%1$s"); }
            cell_fall(scalar) { values ("%1$s"); }
        }} $delay]

# Clock pins of the macro
set count 0
foreach pin {rclk wclk} {
  set pattern "(pin\\($pin\\)\\s*\\{\[^\\}\]*?clock\\s*:\\s*true\\s*;)"
  incr count [regsub $pattern $text "\\1$arcs" text]
}
if { $count != 2 } {
  puts stderr "cts_macro_lib: found $count of the two clock pins in $source"
  exit 1
}

set output [open $target w]
puts -nonewline $output $text
close $output
