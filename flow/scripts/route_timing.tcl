# ==============================================================================
# route_timing.tcl
# Slew, clock leaf, setup, hold and slew passes after global routing
# ==============================================================================

source $::env(HOOK_DIR)/route_report.tcl

# Repair step on the global route, with its cells legalized, the changed nets
# rerouted and the parasitics estimated again
proc on_global_route { args } {
  global_route -start_incremental
  {*}$args
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Slew pass after the stage's timing repair
# ------------------------------------------------------------------------------

# The stage runs repair_design ahead of repair_timing, whose setup moves take
# buffers out again and whose hold repair adds its own. On closure1, 26 pins
# stood over the slew limit when the stage ended, the worst at 376.6 ps behind
# a 100 um wire of rate_ctx (place9001/A), and 14 stayed to sign-off. One more
# repair_design on the global-route parasitics, at the stage's margins, buffers
# those wires again before the detailed route.
estimate_parasitics -global_routing
set slew_before [sta::max_slew_violation_count]
on_global_route repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
utl::info FLW 988 "Slew pass after timing repair: $slew_before pins over the slew limit before,\
  [sta::max_slew_violation_count] after."

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A leaf split moves the clock edge of its registers, so it comes ahead of
# the hold pass. The check runs twice, because a tile that joins another
# leaf can make that leaf slow: on closure6's tree database the join took
# bank 3's same_row_next on clknet_leaf_17_clk_core_regs to 78.5 ps, and a
# second check split that leaf in four (21.6 ps at most) and left the queue
# registers, at 351.4 ps, as the latest clock pins on the global route.
source $::env(HOOK_DIR)/route_clock.tcl
source $::env(HOOK_DIR)/route_clock.tcl

# ------------------------------------------------------------------------------
# Setup pass
# ------------------------------------------------------------------------------

# The stage's repair ended setup at 0.0 ps on closure4, but its hold repair
# and the slew pass left it at -33.6 ps when the stage ended, with no setup
# repair to follow, and extraction after the detailed route read 20.7 ps
# worse again. On that stage's database one setup repair reached +12.8 ps
# against a 25 ps margin (161 s) and +35.7 ps against a 40 ps margin (257 s),
# which took hold from +16.1 to +9.4 ps. So a setup pass at a margin for the
# detailed route follows the leaf split, and the hold pass comes after it.
on_global_route repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
utl::info FLW 989 [format "Setup pass: setup %.1f ps, hold %.1f ps, %d slew pins." \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
  [sta::max_slew_violation_count]]

# ------------------------------------------------------------------------------
# Wide slew pass
# ------------------------------------------------------------------------------

# closure6 routed u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D at 334.0 ps
# at SS against 320 ps, behind a 124 um wire on M2 to M4 that the global
# route read at 241.3 ps, inside the 20% margin. Over every pin, the
# extracted slew read up to 1.48 times the global route's, and 1.16 to 1.38
# times on the 25 slowest, which a 30% margin covers (1 / 0.7 = 1.43). One
# repair at that margin after the setup pass, on closure6's global route,
# buffered 88 nets (140 buffers) and left setup at +25.0 ps and hold at
# -4.4 ps, which the hold pass below restored to +20.0 ps.
on_global_route repair_design -slew_margin $::env(ROUTE_WIDE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
utl::info FLW 969 [format "Wide slew pass: setup %.1f ps, hold %.1f ps, %d slew pins." \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
  [sta::max_slew_violation_count]]

# ------------------------------------------------------------------------------
# Hold pass
# ------------------------------------------------------------------------------

# On closure3 four scan inputs in the queue stood 8.9 to 10.8 ps short of
# hold at the fast corner when the stage ended, although the stage's hold
# repair had ended at its margin after 5,000 iterations on one macro pin
# (RSZ-0064). One more hold repair at the stage's margin, after the slew
# pass, took 58 s on that database and left +19.7 ps with setup unchanged.
# The hold repair keeps setup slack above zero but may spend the margin.
on_global_route repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_iterations 3000

# ------------------------------------------------------------------------------
# Slew pass after the setup and hold passes
# ------------------------------------------------------------------------------

# closure5 ended its global route with no pin over the slew limit, but the
# setup and hold passes came after the slew pass with its 20% margin, and the
# routed database read u_rate_engine.g_stage[17].rate[10]$_DFF_P_/D at
# 329.1 ps at SS against 320 ps. The design rules are repaired once more at
# the stage's margins.
set slew_before [sta::max_slew_violation_count]
on_global_route repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
utl::info FLW 986 [format "Slew pass after setup and hold: setup %.1f ps, hold %.1f ps, %d slew pins before, %d after." \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }] \
  $slew_before [sta::max_slew_violation_count]]

# Repair adds buffers, which need their supply pins connected
global_connect

report_corner_timing 5_1_grt
