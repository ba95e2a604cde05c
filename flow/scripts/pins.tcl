# ==============================================================================
# pins.tcl
# Places the ports on their edges by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core       [$block getCoreArea]
set core_left  [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_mid_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set core_mid_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]

# Nearest routing track of a layer, in um
proc snap_to_track { layer_name axis coordinate } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set target [expr { round($coordinate * $dbu) }]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { double($best) / $dbu }]
}

# Ports matching the patterns, buses in bit order
proc ports_of { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads pins evenly from start to end along an edge
proc place_edge { pins edge start end } {
  if { [llength $pins] == 0 } {
    return
  }
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set die_width  [expr { double([[$block getDieArea] xMax]) / $dbu }]
  set die_height [expr { double([[$block getDieArea] yMax]) / $dbu }]
  set step [expr { ($end - $start) / [llength $pins] }]
  set index 0
  foreach pin $pins {
    set along [expr { $start + ($index + 0.5) * $step }]
    switch $edge {
      west  { set location [list 0 [snap_to_track M4 y $along]] }
      east  { set location [list $die_width [snap_to_track M4 y $along]] }
      north { set location [list [snap_to_track M5 x $along] $die_height] }
      south { set location [list [snap_to_track M5 x $along] 0] }
    }
    if { $edge == "west" || $edge == "east" } {
      place_pin -pin_name $pin -layer M4 -location $location \
        -pin_size {0.240 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M5 -location $location \
        -pin_size {0.024 0.240} -force_to_die_boundary
    }
    incr index
  }
}

set pin_pitch 0.432

# ------------------------------------------------------------------------------
# West: event link, centred on the middle band
# ------------------------------------------------------------------------------

set event_pins [concat [ports_of ev_valid] [ports_of ev_data*] [ports_of ev_ready]]
set half_span  [expr { [llength $event_pins] * $pin_pitch / 2.0 }]
place_edge $event_pins west [expr { $core_mid_y - $half_span }] [expr { $core_mid_y + $half_span }]

# ------------------------------------------------------------------------------
# East: rate updates above the weight vectors
# ------------------------------------------------------------------------------

set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top    [expr { double([$core yMax]) / $dbu }]
place_edge [ports_of rate_*] east $core_mid_y $core_top
place_edge [ports_of wt_*]   east $core_bottom $core_mid_y

# ------------------------------------------------------------------------------
# North: AHB-Lite over the register block, core clock and reset mid-die
# ------------------------------------------------------------------------------

set fabric_pins [concat [ports_of ahb_*] [ports_of clk_fabric rst_fabric_n]]
place_edge $fabric_pins north $core_left \
  [expr { $core_left + [llength $fabric_pins] * $pin_pitch }]

set core_pins [ports_of clk_core rst_core_n]
place_edge $core_pins north [expr { $core_mid_x - 2.0 }] [expr { $core_mid_x + 2.0 }]

# ------------------------------------------------------------------------------
# South: scan, pairs of chain ends spread over the width
# ------------------------------------------------------------------------------

set scan_pins {}
foreach scan_input [ports_of scan_in*] scan_output [ports_of scan_out*] {
  lappend scan_pins $scan_input $scan_output
}
set middle    [expr { [llength $scan_pins] / 2 }]
set scan_pins [linsert $scan_pins $middle scan_en]
place_edge $scan_pins south $core_left $core_right

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 920 "Port [$bterm getName] has no edge in the pin plan."
  }
}
