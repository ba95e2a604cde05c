# ==============================================================================
# cts_pre.tcl
# Clock wire estimate ahead of the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, which sizes the tree for a
# lower layer than the M5 to M7 that its wires take.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
