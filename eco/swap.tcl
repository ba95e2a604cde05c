# ==============================================================================
# swap.tcl
# Threshold swaps on the ECO's routed database
# ==============================================================================

# The ECO's detailed route runs over the whole block, so paths far from the
# change can lose a few ps against the release. Threshold swaps keep every
# footprint and wire. As in the release's repair after routing, the plan run
# finds the swaps with extracted parasitics and the resizer, and its
# database is dropped; the apply run makes them with odb alone, which keeps
# the wires. Both runs time the functional mode's constraints.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_route.odb
set block [ord::get_db_block]

proc worst_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# ------------------------------------------------------------------------------
# Apply run
# ------------------------------------------------------------------------------

if { $::env(ECO_STEP) eq "apply" } {
  set stream [open $::env(ECO_SWAPS) r]
  set swaps  [read $stream]
  close $stream
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if { $inst eq "NULL" || $cell eq "NULL" } {
      utl::error FLW 985 "Swap of $name to $master names no instance or cell."
    }
    $inst swapMaster $cell
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 } {
      utl::error FLW 984 "Net [$net getName] lost its wires in the swaps."
    }
  }
  utl::info FLW 983 "Swapped [expr { [llength $swaps] / 2 }] cells."
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_swap.odb
  exit
}

# ------------------------------------------------------------------------------
# Plan run
# ------------------------------------------------------------------------------

source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/6_0_eco_swap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set routed_setup [worst_ps max]
set routed_hold  [worst_ps min]
utl::info FLW 982 [format "ECO route: setup %.1f ps, hold %.1f ps." $routed_setup $routed_hold]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
global_route -end_incremental -allow_congestion
set planned_setup [worst_ps max]
set planned_hold  [worst_ps min]

# Only threshold swaps keep the footprint, so every other change is undone
set swaps   {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 981 "The threshold swaps added $name."
  }
  set before [dict get $masters $name]
  set after  [[$inst getMaster] getName]
  if { $before eq $after } {
    continue
  }
  regsub {_[A-Z]+$} $before {} before_stem
  regsub {_[A-Z]+$} $after {} after_stem
  if { $before_stem eq $after_stem } {
    lappend swaps $name $after
  } else {
    incr resized
  }
  $inst swapMaster [[ord::get_db] findMaster $before]
}
utl::info FLW 980 [format "Planned %d swaps, left out %d size changes: setup %.1f ps, hold %.1f ps." \
  [expr { [llength $swaps] / 2 }] $resized $planned_setup $planned_hold]
foreach {name master} $swaps {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Hold of the changed endpoints: where one is under the margin, the
# register that starts its worst hold path takes the next slower threshold,
# if setup stays at the swaps' margin or at the planned figure
set setup_floor [expr { min($planned_setup, $::env(ECO_SETUP_MARGIN)) }]
set stream [open $::env(ECO_DIFF) r]
set endpoints [regexp -all -inline -line {^  changed endpoint (\S+)$} [read $stream]]
close $stream
foreach {line name} $endpoints {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 974 "Changed endpoint $name not found."
  }
  set hold [get_property $pin slack_min]
  if { $hold >= $::env(ECO_HOLD_MARGIN) } {
    continue
  }
  set path  [lindex [find_timing_paths -to $pin -path_delay min] 0]
  set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
  set before [[$start getMaster] getName]
  set slower [string map {_SL _L _L _R} $before]
  if { ![string match "*DFF*" $before] && ![string match "SDF*" $before] || $slower eq $before } {
    utl::info FLW 978 [format "Hold %.1f ps at %s: no slower register at %s." $hold $name [$start getName]]
    continue
  }
  $start swapMaster [[ord::get_db] findMaster $slower]
  set after_hold  [get_property $pin slack_min]
  set after_setup [worst_ps max]
  if { $after_setup < $setup_floor || $after_hold <= $hold } {
    $start swapMaster [[ord::get_db] findMaster $before]
    utl::info FLW 977 [format "Hold %.1f ps at %s: %s to %s left out (setup %.1f ps, hold %.1f ps)." \
      $hold $name [$start getName] $slower $after_setup $after_hold]
    continue
  }
  lappend swaps [$start getName] $slower
  utl::info FLW 976 [format "Hold %.1f ps at %s: %s to %s, hold %.1f ps, setup %.1f ps." \
    $hold $name [$start getName] $slower $after_hold $after_setup]
}
set planned_setup [worst_ps max]
set planned_hold  [worst_ps min]
utl::info FLW 975 [format "Planned %d swaps in all: setup %.1f ps, hold %.1f ps." \
  [expr { [llength $swaps] / 2 }] $planned_setup $planned_hold]

# A plan that takes hold below zero is dropped whole, as in the release's
# repair after routing (closure10)
if { $planned_hold < 0 && $planned_hold < $routed_hold } {
  utl::info FLW 979 "Plan dropped: it takes hold below zero."
  set swaps {}
}

set stream [open $::env(ECO_SWAPS) w]
puts $stream $swaps
close $stream
