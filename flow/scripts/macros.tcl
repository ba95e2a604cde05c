# ==============================================================================
# macros.tcl
# Places the record and history macros in bank columns
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Bank and word of each macro
# ------------------------------------------------------------------------------

# Record pairs stand against the north core edge and history pairs against the
# south edge. The pin edge (west in R0) of both macros of a pair faces the
# channel between them, and south macros are flipped so that read data is
# nearest the middle band.
set slots {
  record_low   {north west MY}
  record_high  {north east R0}
  history_mark {south west R180}
  history_rtt  {south east MX}
}

proc macro_word { name } {
  set name [string tolower $name]
  if { [regexp {rec} $name] } {
    if { [regexp {(^|[^a-z])lo(w)?([^a-z]|$)} $name] } { return record_low }
    if { [regexp {(^|[^a-z])hi(gh)?([^a-z]|$)} $name] } { return record_high }
  } elseif { [regexp {hist} $name] } {
    if { [regexp {mark} $name] } { return history_mark }
    if { [regexp {rtt} $name] }  { return history_rtt }
  }
  return ""
}

set placement [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != $::env(MACRO_NAME) } {
    continue
  }
  set name [$inst getName]
  set word [macro_word $name]
  if { ![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || $word == "" } {
    utl::error FLW 930 "Cannot tell the bank and word of macro $name."
  }
  if { [dict exists $placement $bank $word] } {
    utl::error FLW 931 "Two macros hold bank $bank $word."
  }
  dict set placement $bank $word $inst
}

if { [dict size $placement] != 4 } {
  utl::error FLW 932 "Expected four banks of macros, found [dict size $placement]."
}
dict for {bank words} $placement {
  if { [dict size $words] != 4 } {
    utl::error FLW 933 "Bank $bank has [dict size $words] macros, not four."
  }
}

# ------------------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------------------

set core         [$block getCoreArea]
set core_left    [expr { double([$core xMin]) / $dbu }]
set core_right   [expr { double([$core xMax]) / $dbu }]
set core_bottom  [expr { double([$core yMin]) / $dbu }]
set core_top     [expr { double([$core yMax]) / $dbu }]

set master       [[ord::get_db] findMaster $::env(MACRO_NAME)]
set macro_width  [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set channel      $::env(MACRO_CHANNEL_WIDTH)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
set m4_pitch   [expr { double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu }]

# Banks share the span between the west and east bands, bank 0 west. Where the
# span is too narrow for four pairs and their halos, both bands give way in
# proportion.
set core_width  [expr { $core_right - $core_left }]
set band_width  [expr { $::env(WEST_BAND_WIDTH) + $::env(EAST_BAND_WIDTH) }]
set pair_width  [expr { 2 * $macro_width + $channel + 2 * $halo_x }]
set bank_pitch  [expr { max($pair_width, ($core_width - $band_width) / 4.0) }]
set west_band   [expr { ($core_width - 4 * $bank_pitch) * $::env(WEST_BAND_WIDTH) / $band_width }]
set span_left   [expr { $core_left + $west_band }]
utl::info FLW 934 [format "Bank pitch %.2f um, west band %.2f um, east band %.2f um." \
  $bank_pitch $west_band [expr { $core_width - 4 * $bank_pitch - $west_band }]]

# place_macro moves a macro up by less than one M4 pitch to put its pins on
# tracks, so north macros are asked for one pitch below the core edge.
foreach bank [lsort -integer [dict keys $placement]] {
  set pair_left [expr { $span_left + $bank * $bank_pitch + ($bank_pitch - $pair_width) / 2.0 + $halo_x }]
  dict for {word slot} $slots {
    lassign $slot side column orientation
    set x [expr { $column == "west" ? $pair_left : $pair_left + $macro_width + $channel }]
    set x [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
    if { $side == "north" } {
      set y [expr { $core_top - $macro_height - $m4_pitch }]
    } else {
      set y $core_bottom
    }
    set inst [dict get $placement $bank $word]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}

# ------------------------------------------------------------------------------
# Every macro inside the core
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
dict for {bank words} $placement {
  dict for {word inst} $words {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
         [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      utl::error FLW 935 "Macro [$inst getName] lies outside the core."
    }
  }
}
