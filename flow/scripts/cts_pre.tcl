# ==============================================================================
# cts_pre.tcl
# Clock wire estimate and macro clock pins ahead of the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, which sizes the tree for a
# lower layer than the M5 to M7 that its wires take.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder balances macros as a tree of their own against the
# registers, which cost the first tree 150 ps of delay buffers. The macro clock
# pins leave the net here and hang D early on the register tree afterwards.
set ::macro_clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend ::macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 978 "Took [llength $::macro_clock_iterms] macro clock pins off the tree."
