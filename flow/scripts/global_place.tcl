# ==============================================================================
# global_place.tcl
# Scan chains, supplies and timing after global placement
# ==============================================================================

source $::env(HOOK_DIR)/scan_stitch.tcl

# Port buffering adds cells, which need their supply pins connected
global_connect

source $::env(HOOK_DIR)/timing_report.tcl
report_slow_timing 3_3_place_gp
