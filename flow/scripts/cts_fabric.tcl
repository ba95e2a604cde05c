# ==============================================================================
# cts_fabric.tcl
# Fabric tree delayed to the core tree at the register block
# ==============================================================================

# Every path between the clocks starts or ends at the register block, and the
# core tree reaches that corner later than the short fabric tree does. Buffers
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

# Core registers over the area of the fabric registers
set fabric_pins [all_registers -clock clk_fabric -clock_pins]
set x_low  1e9
set x_high -1e9
set y_low  1e9
set y_high -1e9
foreach pin $fabric_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set x_low  [expr { min($x_low, $x) }]
  set x_high [expr { max($x_high, $x) }]
  set y_low  [expr { min($y_low, $y) }]
  set y_high [expr { max($y_high, $y) }]
}
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  if { $x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high } {
    lappend core_pins $pin
  }
}
if { [llength $core_pins] == 0 } {
  utl::error FLW 971 "No core register lies among the fabric registers."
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
