# ==============================================================================
# eco.tcl
# Threshold swaps on the routed database
# ==============================================================================

# The repair after routing only swaps cells for their faster-threshold twins,
# which share the footprint and pins, so the detailed route stays as it is.
# A repair that adds or moves cells needs a new detailed route, and the
# incremental detailed route of such an ECO on cts1 reported 950,138
# violations in its first pass, so it is not used here.

source $::env(HOOK_DIR)/route_report.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The timer returns slack in seconds
proc worst_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_timing 5_3_eco_start
utl::info FLW 990 [format "Routed database: setup %.1f ps, hold %.1f ps." [worst_ps max] [worst_ps min]]

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A cell swap marks its nets for the global router, which must be set up
# for that, or the swap stops on a null router. Its guides are not used again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100
global_route -end_incremental -allow_congestion

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 994 "The threshold swaps added $name."
  }
  if { [dict get $masters $name] != [[$inst getMaster] getName] } {
    incr swapped
  }
}
report_corner_timing 5_3_eco
utl::info FLW 992 [format "Swapped %d cells: setup %.1f ps, hold %.1f ps." $swapped [worst_ps max] [worst_ps min]]
