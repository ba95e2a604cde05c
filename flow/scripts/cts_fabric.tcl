# ==============================================================================
# cts_fabric.tcl
# Fabric tree delayed to the core tree at the register block
# ==============================================================================

# The fabric tree is short and reaches its registers before the core tree
# reaches the core registers at the other end of the crossing paths. Buffers
# go between the fabric port and its tree until the mean arrivals agree.

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Core registers at the other end of the crossing paths
set core_by_inst [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  dict set core_by_inst [[sta::sta_to_db_pin $pin] getInst] $pin
}
set fabric_pins    [all_registers -clock clk_fabric -clock_pins]
set fabric_outputs [all_registers -clock clk_fabric -output_pins]
set fabric_inputs  [all_registers -clock clk_fabric -data_pins]
set reached [dict create]
foreach pin [concat [get_fanout -from $fabric_outputs -endpoints_only -flat] \
                    [get_fanin -to $fabric_inputs -startpoints_only -flat]] {
  set db_pin [sta::sta_to_db_pin $pin]
  if { $db_pin == "NULL" } {
    continue
  }
  set inst [$db_pin getInst]
  if { [dict exists $core_by_inst $inst] } {
    dict set reached $inst [dict get $core_by_inst $inst]
  }
}
set core_pins [dict values $reached]
if { [llength $core_pins] == 0 } {
  utl::error FLW 971 "No core register lies on a path from or to a fabric register."
}

# Delay chain at the fabric root, one buffer at a time
set to_ps       [expr { [sta::unit_scale time] / 1e-12 }]
set core_mean   [expr { [mean_arrival $core_pins] * $to_ps }]
set fabric_mean [expr { [mean_arrival $fabric_pins] * $to_ps }]
set start_mean  $fabric_mean
set port_net    [$block findNet clk_fabric]
set root        [[lindex [$port_net getITerms] 0] getInst]
lassign [$root getLocation] root_x root_y
set location    [list [expr { double($root_x) / $dbu }] [expr { double($root_y) / $dbu }]]
set step        0.0
set buffers     0
while { $core_mean - $fabric_mean > $step / 2 && $buffers < 24 } {
  insert_buffer -net clk_fabric -buffer_cell $::env(FABRIC_DELAY_CELL) -location $location \
    -buffer_name fabric_delay_$buffers -net_name clk_fabric_delay_$buffers
  estimate_parasitics -placement
  set last_mean   $fabric_mean
  set fabric_mean [expr { [mean_arrival $fabric_pins] * $to_ps }]
  set step        [expr { $fabric_mean - $last_mean }]
  incr buffers
}
utl::info FLW 972 [format "Fabric tree %.1f to %.1f ps by %d buffers, core %.1f ps over %d registers." \
  $start_mean $fabric_mean $buffers $core_mean [llength $core_pins]]
