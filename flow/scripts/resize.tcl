# ==============================================================================
# resize.tcl
# Supplies and timing after placement repair
# ==============================================================================

# Repair adds buffers, which need their supply pins connected
global_connect

source $::env(HOOK_DIR)/timing_report.tcl
report_slow_timing 3_4_place_resized
