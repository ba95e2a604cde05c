# ==============================================================================
# cts_post.tcl
# Tree balance, timing repair and root rule after the tree
# ==============================================================================

source $::env(HOOK_DIR)/cts_balance.tcl
source $::env(HOOK_DIR)/cts_fabric.tcl

# The balance and fabric buffers stand at their drivers until legalized
detailed_placement

# ------------------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree exists, so
# the flow constraints are read again. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

# Repair adds buffers, which need their supply pins connected
global_connect

source $::env(HOOK_DIR)/timing_report.tcl
report_slow_timing 4_1_cts

# ------------------------------------------------------------------------------
# Root wiring rule
# ------------------------------------------------------------------------------

# Double width and spacing on M6 and M7. The rule goes on after repair,
# because repair_timing can stop on a net that carries one (ODB-0445). M5 keeps
# its own width, since the double-width M5 wires of cts1 left 18 Rect Only
# violations at their joins that detailed routing never cleared.
create_ndr -name clock_root \
  -width   {M6 0.064 M7 0.064} \
  -spacing {M6 0.064 M7 0.064}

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
  assign_ndr -ndr clock_root -net $net
}
utl::info FLW 970 "Root rule clock_root on [join $roots {, }]."
