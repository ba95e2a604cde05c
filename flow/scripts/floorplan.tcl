# ==============================================================================
# floorplan.tcl
# Scan flops and core size from the synthesized netlist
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

# A 2:1 core at the starting utilization, long side east-west
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set core_area   [expr { ($cell_area + $macro_area) / $utilization }]
set core_height [expr { sqrt($core_area / 2.0) }]
set core_width  [expr { 2.0 * $core_height }]

# Four bank pairs with their halos must fit beside the west and east bands,
# which may shrink to half their width before the core is widened
set pair_width  [expr { 2 * $macro_width + $::env(MACRO_CHANNEL_WIDTH) + 2 * $halo_x }]
set band_width  [expr { $::env(WEST_BAND_WIDTH) + $::env(EAST_BAND_WIDTH) }]
set least_width [expr { 4 * $pair_width + $band_width / 2.0 }]
if { $core_width < $least_width } {
  utl::warn FLW 910 [format "Core widened from %.1f to %.1f um for the bank columns." \
    $core_width $least_width]
  set core_width  $least_width
  set core_height [expr { $core_width / 2.0 }]
}

# Snap to the site grid and whole rows
set core_width  [expr { ceil($core_width / $site_width) * $site_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set margin      [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]

set die_width  [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] \
                        [expr { $margin + $core_height }]]

set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
utl::info FLW 911 [format "Cells %.1f um2, macros %.1f um2 (%d)." \
  $cell_area $macro_area [llength $macros]]
utl::info FLW 912 [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%." \
  $core_width $core_height $die_width $die_height $utilization]
