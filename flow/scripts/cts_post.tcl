# ==============================================================================
# cts_post.tcl
# Tree balance and timing repair after the tree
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
