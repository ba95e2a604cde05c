# ==============================================================================
# floorplan.tcl
# Scan flops and the fixed outline
# ==============================================================================

source $::env(HOOK_DIR)/scan_replace.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr { double([$macro_master getWidth]) / $dbu }]
set macro_height [expr { double([$macro_master getHeight]) / $dbu }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The outline was fixed at the RTL freeze and is given by DIE_AREA and
# CORE_AREA. It only has to hold the four bank pairs beside the west and east
# bands, which may shrink to half their width.
lassign $::env(DIE_AREA)  die_left die_bottom die_right die_top
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width  [expr { $core_right - $core_left }]
set core_height [expr { $core_top - $core_bottom }]

set pair_width  [expr { 2 * $macro_width + $::env(MACRO_CHANNEL_WIDTH) + 2 * $halo_x }]
set band_width  [expr { $::env(WEST_BAND_WIDTH) + $::env(EAST_BAND_WIDTH) }]
set least_width [expr { 4 * $pair_width + $band_width / 2.0 }]
if { $core_width < $least_width } {
  utl::error FLW 910 [format "Core width %.3f um is below %.3f um for the bank columns." \
    $core_width $least_width]
}
if { 2 * ($macro_height + 2 * $halo_y) > $core_height } {
  utl::error FLW 913 [format "Core height %.3f um cannot hold two macro rows." $core_height]
}

# Whole sites and rows
foreach {name value step} [list "core width" $core_width $site_width "core height" $core_height $row_height \
                             "core offset" $core_bottom $row_height] {
  if { abs($value / $step - round($value / $step)) > 1e-6 } {
    utl::error FLW 914 [format "The %s %.3f um is not a multiple of %.3f um." $name $value $step]
  }
}

set die_width   [expr { $die_right - $die_left }]
set die_height  [expr { $die_top - $die_bottom }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
utl::info FLW 911 [format "Cells %.1f um2, macros %.1f um2 (%d)." \
  $cell_area $macro_area [llength $macros]]
utl::info FLW 912 [format "Core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, %.4f:1), utilization %.1f%%." \
  $core_width $core_height $die_width $die_height [expr { $die_width * $die_height }] \
  [expr { $die_width / $die_height }] $utilization]
