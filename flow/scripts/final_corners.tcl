# ==============================================================================
# final_corners.tcl
# Extracted timing at both corners
# ==============================================================================

# The flow reads the extracted parasitics once, which leaves the fast corner
# short of them, so each corner reads them here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(HOOK_DIR)/route_report.tcl
report_corner_timing 6_final
