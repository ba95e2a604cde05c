# ==============================================================================
# spares.tcl
# Fixed spare-cell islands for metal-only changes
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set pitch     [expr { int($::env(SPARE_PITCH) * $dbu) }]
set clearance [expr { int($::env(SPARE_CLEARANCE) * $dbu) }]
set scan_en   [$block findNet scan_en]
set clk_core  [[$block findBTerm clk_core] getNet]
if { $scan_en == "NULL" || $clk_core == "NULL" } {
  utl::error FLW 960 "Spare flops need the scan_en and clk_core nets."
}

# ------------------------------------------------------------------------------
# Logic regions from the macro placement
# ------------------------------------------------------------------------------

# West and east of the bank columns, and the middle band between the north
# and south macro rows. Halos and channels are left out.
set core  [$block getCoreArea]
set mid_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set macro_left   [$core xMax]
set macro_right  [$core xMin]
set band_bottom  [$core yMin]
set band_top     [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(MACRO_NAME) } {
    continue
  }
  set box [$inst getBBox]
  set macro_left  [expr { min($macro_left, [$box xMin] - $halo_x * $dbu) }]
  set macro_right [expr { max($macro_right, [$box xMax] + $halo_x * $dbu) }]
  if { [$box yMax] < $mid_y } {
    set band_bottom [expr { max($band_bottom, [$box yMax] + $halo_y * $dbu) }]
  } else {
    set band_top [expr { min($band_top, [$box yMin] - $halo_y * $dbu) }]
  }
}
if { $macro_left >= $macro_right || $band_bottom >= $band_top } {
  utl::error FLW 961 "No bank columns or middle band found for the spare islands."
}

set regions [list \
  west [list [$core xMin] [$core yMin] $macro_left [$core yMax]] \
  band [list $macro_left $band_bottom $macro_right $band_top] \
  east [list $macro_right [$core yMin] [$core xMax] [$core yMax]]]

# ------------------------------------------------------------------------------
# Island centres
# ------------------------------------------------------------------------------

# Each region takes a grid of at most the pitch in both directions. The clock
# trunk runs down from the clk_core pin and along the middle of the band, so
# no island centre lies within the clearance of either line.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set trunk_y [expr { ($band_bottom + $band_top) / 2 }]

set centres {}
foreach {region box} $regions {
  lassign $box x1 y1 x2 y2
  set columns [expr { int(ceil(double($x2 - $x1) / $pitch)) }]
  set rows    [expr { int(ceil(double($y2 - $y1) / $pitch)) }]
  if { $region == "band" } {
    set rows [expr { max($rows, 2) }]
  }
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      set x [expr { $x1 + ($x2 - $x1) * (2 * $column + 1) / (2 * $columns) }]
      set y [expr { $y1 + ($y2 - $y1) * (2 * $row + 1) / (2 * $rows) }]
      if { abs($x - $pin_x) < $clearance } {
        set x [expr { $x < $pin_x ? $pin_x - $clearance : $pin_x + $clearance }]
      }
      if { $region == "band" && abs($y - $trunk_y) < $clearance } {
        set y [expr { $y < $trunk_y ? $trunk_y - $clearance : $trunk_y + $clearance }]
      }
      lappend centres [list $region $x $y]
    }
  }
}

# ------------------------------------------------------------------------------
# Placement helpers
# ------------------------------------------------------------------------------

# Placed cells (taps and end caps at this stage) by row, as x intervals
set rows [$block getRows]
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span { taken y x width } {
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if { $x < $right && $left < $x + $width } {
      return 0
    }
  }
  return 1
}

# The row segment under the centre that has room for a run of cells, trying
# the rows nearest the centre first and then sliding along the row
proc find_slot { rows taken x y width } {
  set candidates {}
  foreach row $rows {
    set row_y [lindex [$row getOrigin] 1]
    lappend candidates [list [expr { abs($row_y - $y) }] $row_y $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance row_y row
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set start [expr { [$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site }]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
      set left [expr { $start + $shift * 8 * $site }]
      if { $left < [$box xMin] || $left + $width > [$box xMax] } {
        continue
      }
      if { [free_span $taken $row_y $left $width] } {
        return [list $row $left]
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

# Each island is two rows of cells. Every input is tied low through the
# island's own tie cell, except the flops' scan pins, which the stitch step
# joins to the chains, and their SE, which is on scan_en so that the chains
# shift through them.
set suffix $::env(SPARE_CELL_SUFFIX)
set masters {}
foreach name $::env(SPARE_ISLAND_CELLS) {
  set master [$db findMaster ${name}_$suffix]
  if { $master == "NULL" } {
    utl::error FLW 962 "No spare cell master ${name}_$suffix."
  }
  lappend masters $master
}
set half [expr { ([llength $masters] + 1) / 2 }]
set halves [list [lrange $masters 0 [expr { $half - 1 }]] [lrange $masters $half end]]

set island 0
set spare_area 0.0
foreach centre $centres {
  lassign $centre region x y
  set tie_low  [odb::dbNet_create $block "spare_${island}_tie_low"]
  set cell_index 0
  set row_y $y
  foreach cells $halves {
    set width 0
    foreach master $cells {
      incr width [$master getWidth]
    }
    set slot [find_slot $rows $taken $x $row_y $width]
    if { $slot == "" } {
      utl::error FLW 963 [format "No room for spare island %d at (%.2f, %.2f) um." $island \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
    lassign $slot row left
    set origin_y [lindex [$row getOrigin] 1]
    foreach master $cells {
      set name "spare_${island}_$cell_index"
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $origin_y
      $inst setPlacementStatus FIRM
      set cell_name [$master getName]
      set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
      if { [regexp {^TIELO} $cell_name] } {
        [$inst findITerm L] connect $tie_low
      } elseif { [regexp {^TIEHI} $cell_name] } {
      } elseif { [regexp {^SDFH} $cell_name] } {
        set output [odb::dbNet_create $block "${name}_qn"]
        [$inst findITerm QN]  connect $output
        [$inst findITerm SI]  connect $output
        [$inst findITerm D]   connect $tie_low
        [$inst findITerm SE]  connect $scan_en
        [$inst findITerm CLK] connect $clk_core
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $tie_low
          }
        }
      }
      dict lappend taken $origin_y [list $left [expr { $left + [$master getWidth] }]]
      incr left [$master getWidth]
      incr cell_index
    }
    set row_y [expr { $origin_y + [[$row getBBox] dy] }]
  }
  utl::info FLW 964 [format "Spare island %d (%s) at (%.2f, %.2f) um." $island $region \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr island
}

global_connect
utl::info FLW 965 [format "Placed %d spare islands of %d cells, %.2f um2 in all." $island \
  [llength $masters] $spare_area]
