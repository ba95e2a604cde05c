# ==============================================================================
# route_global.tcl
# Clock layers, root rule and repair margins ahead of routing
# ==============================================================================

set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Root wiring rule
# ------------------------------------------------------------------------------

# Double spacing on the clock layers, at the default width. The deck allows
# no width of an even multiple of the minimum on M4 to M7 and no bend, and the
# double-width roots of cts1 broke both (M5.W.3, M5.AUX.3, 12 Rect Only).
create_ndr -name clock_root_spacing -spacing {M5 0.048 M6 0.064 M7 0.064}

# Root nets run from each clock port to the first buffer and on to its loads
set block [ord::get_db_block]
set roots {}
foreach clock {clk_core clk_fabric} {
  lappend roots $clock
  foreach iterm [[$block findNet $clock] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend roots [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
  }
}
foreach net $roots {
  assign_ndr -ndr clock_root_spacing -net $net
}
utl::info FLW 970 "Root rule clock_root_spacing on [join $roots {, }]."

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# The stage's own repair takes these. The routed wires of cts1 came out slower
# than their global route, with 70 pins over the slew limit and fast-corner
# hold 5.6 ps short at sign-off, so this stage repairs with margins of its own.
set ::env(SLEW_MARGIN)       $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN)        $::env(ROUTE_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
