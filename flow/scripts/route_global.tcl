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

# The rule goes on every net of the clock trees that drives tree cells only
# (buffers, inverters and clock gates): the root nets from each clock port
# to the first buffer and on to its loads, and every net above the leaves.
# On closure11 the two tree pins over the clock-path limit were inputs on
# such nets (the macro trunk at macro_column_0/A, 81.0 ps, and a twin on
# clknet_1_0_0_clk_core, 78.6 ps), and 65% of the macro trunk's 30.7 fF was
# coupling to its neighbours, which the double spacing keeps a track away.
# The leaf nets keep the default rule.
set block [ord::get_db_block]
set roots {}
foreach clock {clk_core clk_fabric} {
  set pending [list [$block findNet $clock]]
  while { $pending != {} } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set upper   1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set cell   [$iterm getInst]
      set master [[$cell getMaster] getName]
      if { [string match ICG* $master] } {
        set output [$cell findITerm GCLK]
      } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
        set output [$cell findITerm Y]
      } else {
        set upper 0
        continue
      }
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
    if { $upper } {
      lappend roots [$net getName]
    }
  }
}
foreach net $roots {
  assign_ndr -ndr clock_root_spacing -net $net
}
utl::info FLW 970 "Root rule clock_root_spacing on [llength $roots] clock nets above the leaves, [join [lrange $roots 0 3] {, }] first."

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# The stage's own repair takes these. The routed wires of cts1 came out slower
# than their global route, with 70 pins over the slew limit and fast-corner
# hold 5.6 ps short at sign-off, so this stage repairs with margins of its own.
set ::env(SLEW_MARGIN)       $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN)        $::env(ROUTE_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
