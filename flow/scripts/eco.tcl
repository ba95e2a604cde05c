# ==============================================================================
# eco.tcl
# Threshold swaps on the routed database
# ==============================================================================

# The repair after routing only swaps cells for their faster-threshold twins,
# which share the footprint and pins, so the detailed route stays as it is.
# A repair that adds or moves cells needs a new detailed route, and the
# incremental detailed route of such an ECO on cts1 reported 950,138
# violations in its first pass, so it is not used here.
#
# The resizer needs the global router set up, and the router then drops the
# detailed wires of every net at a swapped cell (149 open nets at sign-off of
# clean2). So the stage runs twice: the plan run finds the swaps and writes
# them to ECO_SWAPS, and the apply run makes them on the routed database with
# odb alone, which keeps the wires. Only the plan run extracts parasitics,
# because a database written after extraction reads as 27,000 spacing
# violations at sign-off (cts4).

source $::env(HOOK_DIR)/route_report.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The timer returns slack in seconds
proc worst_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
if { $::env(ECO_STEP) == "apply" } {
  set stream [open $::env(ECO_SWAPS) r]
  set swaps  [read $stream]
  close $stream
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if { $inst == "NULL" || $cell == "NULL" } {
      utl::error FLW 995 "Swap of $name to $master names no instance or cell."
    }
    $inst swapMaster $cell
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
      utl::error FLW 996 "Net [$net getName] lost its wires in the swaps."
    }
  }
  utl::info FLW 992 "Swapped [expr { [llength $swaps] / 2 }] cells."
  return
}

# ------------------------------------------------------------------------------
# Extracted timing of the plan run
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_timing 5_3_eco_start
set routed_hold [worst_ps min]
utl::info FLW 990 [format "Routed database: setup %.1f ps, hold %.1f ps." [worst_ps max] $routed_hold]


set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ROUTED_SETUP_MARGIN) -repair_tns 100
global_route -end_incremental -allow_congestion

# Only threshold swaps keep the footprint. repair_timing also sized up a few
# cells in the vt_swap sequence on closure1, whose overlaps stopped the filler
# placement (DPL-0033), so any other change is left out of the plan. Every
# change is undone here, since this run's database is dropped and only the
# filler placement that follows has to pass.
set planned_setup [worst_ps max]
set planned_hold  [worst_ps min]
set swaps   {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 994 "The threshold swaps added $name."
  }
  set before [dict get $masters $name]
  set after  [[$inst getMaster] getName]
  if { $before == $after } {
    continue
  }
  regsub {_[A-Z]+$} $before {} before_stem
  regsub {_[A-Z]+$} $after {} after_stem
  if { $before_stem == $after_stem } {
    lappend swaps $name $after
  } else {
    incr resized
  }
  $inst swapMaster [[ord::get_db] findMaster $before]
}
utl::info FLW 997 "Left $resized size changes out of the plan."
utl::info FLW 993 [format "Planned %d swaps: setup %.1f ps, hold %.1f ps with the size changes." \
  [expr { [llength $swaps] / 2 }] $planned_setup $planned_hold]

# The flow constraints time scan_en at the core period, which neither mode
# does. On closure10 the swaps met those paths at the clock gates' test
# enables and took hold from +0.7 to -1.3 ps, and sign-off then missed the
# shift mode's hold at FF by 1.4 ps on a scan-enable pin. A plan that takes
# hold below zero is therefore dropped whole.
if { $planned_hold < 0 && $planned_hold < $routed_hold } {
  utl::info FLW 958 [format "Plan of %d swaps dropped: it takes hold from %.1f to %.1f ps." \
    [expr { [llength $swaps] / 2 }] $routed_hold $planned_hold]
  set swaps {}
}

set stream [open $::env(ECO_SWAPS) w]
puts $stream $swaps
close $stream
