# ==============================================================================
# route_timing.tcl
# Timing and supplies after global routing
# ==============================================================================

# Repair adds buffers, which need their supply pins connected
global_connect

source $::env(HOOK_DIR)/route_report.tcl
estimate_parasitics -global_routing
report_corner_timing 5_1_grt
