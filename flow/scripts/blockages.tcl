# ==============================================================================
# blockages.tcl
# Soft placement blockages over the macro pin channels
# ==============================================================================

# Global placement otherwise packs logic into the channels, and routing then
# overflows at the pin mouths. A soft blockage still lets the legalizer and the
# repair steps put buffers there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(MACRO_NAME) } {
    lappend macros $inst
  }
}

# A channel lies between a west macro's east edge and the next macro east of it
set channels 0
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr { double([$east_box xMin] - [$west_box xMax]) / $dbu }]
    if { [$east_box yMin] != [$west_box yMin] || $gap <= 0 } {
      continue
    }
    if { abs($gap - $::env(MACRO_CHANNEL_WIDTH)) > 1.0 } {
      continue
    }
    set x_low  [expr { double([$west_box xMax]) / $dbu + $halo_x }]
    set x_high [expr { double([$east_box xMin]) / $dbu - $halo_x }]
    set y_low  [expr { double([$west_box yMin]) / $dbu }]
    set y_high [expr { double([$west_box yMax]) / $dbu }]
    create_blockage -region [list $x_low $y_low $x_high $y_high] -soft
    incr channels
  }
}

if { $channels != [llength $macros] / 2 } {
  utl::error FLW 940 "Found $channels macro channels for [llength $macros] macros."
}
utl::info FLW 941 "Soft blockages over $channels macro channels."
