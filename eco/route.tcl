# ==============================================================================
# route.tcl
# Patched cones placed and routed on the release database
# ==============================================================================

# The release database with the functional mode's constraints, by which
# the change is repaired, and the flow's layer RC for the placement estimate
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_start.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set threads $::env(NUM_CORES)

proc is_logic { inst } {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    return 0
  }
  return [expr { ![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|DECAP|FILL)} [$master getName]] }]
}

proc load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Fillers take every free site, so they are removed for the new cells
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fillers
  }
}
remove_fillers
utl::info FLW 900 "Removed $fillers filler cells."

# ------------------------------------------------------------------------------
# Patched cones
# ------------------------------------------------------------------------------

global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
source $::env(ECO_EDITS)
global_connect
utl::info FLW 901 "Added [llength $eco_new_cells] cells and rewired [llength $eco_endpoints] endpoints."

# Nets that a new cell drives and the rewired endpoints' nets lose their
# wires and are routed again. A net that only gained a load keeps its wire,
# and the router joins the new pin to it. A net that lost a load to a dead
# cell keeps its wire as well, up to the empty site.
set touched [dict create]
set joined  [dict create]
foreach cell $eco_new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      dict set touched [$net getName] $net
    } else {
      dict set joined [$net getName] $net
    }
  }
}
foreach term $eco_endpoints {
  dict set touched [[$term getNet] getName] [$term getNet]
}

# Dead gates: logic that drove only a rewired endpoint, swept back to the
# first net that still has a load
set removed {}
set queue $eco_old_nets
while { [llength $queue] > 0 } {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [load_count $net] > 0 } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "NULL" && [is_logic $driver] } {
    set live 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0 } {
        set live 1
      }
    }
    if { $live } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial] } {
        lappend queue $input
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 902 "Removed [llength $removed] dead cells: [join $removed {, }]"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, found
# again a few times so that a chain of new cells settles between its ends.
set new_names [dict create]
foreach cell $eco_new_cells {
  dict set new_names [$cell getName] 1
}
foreach round {1 2 3 4} {
  foreach cell $eco_new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if { $inst eq $cell || ([dict exists $new_names [$inst getName]] && $round == 1) } {
          continue
        }
        set box [$other getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        incr count
      }
    }
    if { $count > 0 } {
      $cell setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $cell setPlacementStatus PLACED
    }
  }
}

# Only the cells that the ECO added may move
proc place_new_cells {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
place_new_cells

# ------------------------------------------------------------------------------
# Repair of the changed cones
# ------------------------------------------------------------------------------

# Synthesis gives the new cones its smallest cells, which the release's
# repair never saw. Only the new cells and the nets that they drive may
# change here, so every other cell and net is marked dont_touch for the
# repair, which then sizes the new cells and buffers their nets. A new
# cone's net has read 328.6 ps of slew at SS against 320 ps. Hold is
# left to the threshold swaps after the route: the repair's hold pass stops
# with RSZ-3009 where the only loads of a new net are dont_touch, and the
# placement estimate has read a new cone 23 ps short of the routed hold.
set new_nets [dict create]
foreach cell $eco_new_cells {
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $new_nets [$net getName]] && ![$net isSpecial] } {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement

# Slew of the new nets. repair_design stops with RSZ-3006 where it would
# buffer ahead of a dont_touch load, so a new cell whose output is over the
# limit with the margin takes the next stronger size of its own kind.
set slew_target [expr { $::env(ECO_SLEW_LIMIT) / (1.0 + $::env(ECO_SLEW_MARGIN) / 100.0) }]
foreach cell $eco_new_cells {
  set pin [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
  set master [[$cell getMaster] getName]
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master all stem drive suffix] } {
    continue
  }
  set sizes {}
  foreach lib_cell [get_lib_cells "*/${stem}x*${suffix}"] {
    set name [get_name $lib_cell]
    if { [regexp "^${stem}x(\[0-9\]+)${suffix}\$" $name all size] && $size > $drive } {
      lappend sizes [list $size $name]
    }
  }
  foreach candidate [lsort -integer -index 0 $sizes] {
    set slew [get_property $pin slew_max]
    if { $slew <= $slew_target } {
      break
    }
    $cell swapMaster [$db findMaster [lindex $candidate 1]]
    estimate_parasitics -placement
    utl::info FLW 911 [format "%s: %s to %s, output slew %.1f ps, then %.1f ps." [$cell getName] $master \
      [lindex $candidate 1] $slew [get_property $pin slew_max]]
  }
}
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
report_worst_slack -max
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
place_new_cells

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend added [$inst getName]
    utl::info FLW 903 [format "%s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
      [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}
utl::info FLW 910 "[llength $added] cells added in all, [expr { [llength $added] - [llength $eco_new_cells] }] of them by the repair."

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

foreach name [dict keys $touched] {
  dict unset joined $name
}
utl::info FLW 904 "Routing [dict size $touched] nets again: [join [lsort [dict keys $touched]] {, }]"
utl::info FLW 907 "Joining new loads to [dict size $joined] routed nets: [join [lsort [dict keys $joined]] {, }]"

global_route -end_incremental -verbose

# The detailed route runs over the whole block from the guides, as the
# flow's own route does. Incremental routes of the changed and joined nets
# among the existing wires did not converge: they ended with 868 to 906
# violations that no further iteration cleared, and with 1,918 when the clock
# nets were held as special wires. So every wire is removed
# and the routing guides are kept; only the changed nets' guides are new.
set routed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
utl::info FLW 908 "Removed the wires of $routed nets; the detailed route starts from the guides."

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# Fillers again. Gaps that no new cell entered get the same fillers under
# the same names, since the names follow row and site.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
