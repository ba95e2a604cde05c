# ==============================================================================
# check_flow.tcl
# Constraint, macro and supply checks on a placed database
# ==============================================================================

namespace eval check_flow {
  variable failed 0
  variable passed 0
  variable unmatched {}
  variable listed [expr {[info exists ::env(CHECK_LIST_LIMIT)] ? $::env(CHECK_LIST_LIMIT) : 20}]
}

proc check_flow::result {name problems summary} {
  variable failed
  variable passed
  variable listed
  if {[llength $problems] == 0} {
    incr passed
    puts [format "PASS  %-13s %s" $name $summary]
    return
  }
  incr failed
  puts [format "FAIL  %-13s %d found: %s" $name [llength $problems] $summary]
  foreach problem [lrange $problems 0 [expr {$listed - 1}]] {
    puts "        $problem"
  }
  if {[llength $problems] > $listed} {
    puts "        and [expr {[llength $problems] - $listed}] more"
  }
}

proc check_flow::micron {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL  database     no block loaded: run openroad -no_init -exit -db PLACED.odb scripts/check_flow.tcl"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir   $flow_home/platforms/asap7/lib/NLDM

# The slow corner of every threshold flavour in use, then each macro's own view
set flavours {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}

set missing_views {}
foreach flavour [dict keys $flavours] {
  set vt [expr {$flavour eq "SRAM" ? "SRAM" : "${flavour}VT"}]
  foreach file [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    if {[file exists $lib_dir/$file]} {
      read_liberty $lib_dir/$file
    } else {
      lappend missing_views $lib_dir/$file
    }
  }
}
foreach name [dict keys $macro_masters] {
  if {[file exists $lib_dir/$name.lib]} {
    read_liberty $lib_dir/$name.lib
  } else {
    lappend missing_views "$name (no Liberty in $lib_dir)"
  }
}
check_flow::result views $missing_views "Liberty of every cell flavour and macro in the database"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/flow.sdc"}]

# Each object query of the SDC is wrapped so that a pattern that finds nothing
# is recorded. OpenSTA only warns about it and reads on.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::check_flow::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_flow::original_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::check_flow::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}

set read_errors {}
if {![file exists $sdc]} {
  lappend read_errors "$sdc does not exist"
} elseif {[catch {read_sdc $sdc} message]} {
  lappend read_errors "$sdc: $message"
}
check_flow::result sdc_read $read_errors "$sdc reads without an error"
check_flow::result sdc_names $check_flow::unmatched "every object that $sdc names exists"

# ------------------------------------------------------------------------------
# Timing coverage
# ------------------------------------------------------------------------------

set coverage_errors {}
if {[llength $read_errors] == 0} {
  set checks [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach check $checks {
    set message [string trimright [regsub {^Warning: } [lindex $check 0] ""] .]
    set objects [lrange $check 1 end]
    set shown [join [lrange $objects 0 4] " "]
    if {[llength $objects] > 5} { append shown " ..." }
    lappend coverage_errors [string trim "$message: $shown" " :"]
  }
} else {
  lappend coverage_errors "not run, because the constraints could not be read"
}
check_flow::result constrained $coverage_errors "no unconstrained endpoint, unclocked register, port without delay or loop"

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set status_errors {}
set outside_errors {}
set grid_errors {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    lappend status_errors "$name is $status, not FIXED"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside_errors "$name at ([check_flow::micron [$box xMin]] [check_flow::micron [$box yMin]]) leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend grid_errors "$name origin ([check_flow::micron $x] [check_flow::micron $y]) is off the manufacturing grid"
  }

  # Each signal pin must sit on a routing track of its own layer, or the
  # router reaches it only by an off-track jog.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if {$tracks eq "NULL" || $tracks eq ""} {
      lappend grid_errors "$name/[$mterm getName]: no tracks on [$layer getName]"
      break
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set axis y
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set axis x
    }
    set key [$layer getName],$axis
    if {![info exists track_sets($key)]} {
      set coordinates [expr {$axis eq "y" ? [$tracks getGridY] : [$tracks getGridX]}]
      foreach coordinate $coordinates { dict set track_sets($key) $coordinate 1 }
    }
    if {![dict exists $track_sets($key) $centre]} {
      lappend grid_errors "$name/[$mterm getName] at $axis [check_flow::micron $centre] is off the [$layer getName] tracks"
      break
    }
  }
}

set overlap_errors {}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlap_errors "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

set count_errors {}
if {[llength $macros] == 0} {
  lappend count_errors "the database holds no macro"
}
check_flow::result macro_count  $count_errors   "[llength $macros] macros found"
check_flow::result macro_fixed  $status_errors  "every macro is FIXED"
check_flow::result macro_core   $outside_errors "every macro lies inside the core"
check_flow::result macro_grid   $grid_errors    "every macro is on the manufacturing grid with its pins on tracks"
check_flow::result macro_overlap $overlap_errors "no two macros overlap"

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

set supply_errors {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend supply_errors "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend supply_errors "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
if {$supply_pins == 0} {
  lappend supply_errors "no supply pin found on any instance"
}
check_flow::result supply $supply_errors "$supply_pins supply pins, each on a net of its own kind"

# A macro supply pin on the right net can still miss the grid, so each one
# must touch a grid wire or via on its own layer.
proc check_flow::place_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set corners {}
  foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0     { lappend corners $px $py }
      MX     { lappend corners $px [expr {$height - $py}] }
      MY     { lappend corners [expr {$width - $px}] $py }
      R180   { lappend corners [expr {$width - $px}] [expr {$height - $py}] }
      R90    { lappend corners [expr {$height - $py}] $px }
      R270   { lappend corners $py [expr {$width - $px}] }
      MXR90  { lappend corners $py $px }
      MYR90  { lappend corners [expr {$height - $py}] [expr {$width - $px}] }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {min($x1, $x2) + $x}] [expr {min($y1, $y2) + $y}] \
               [expr {max($x1, $x2) + $x}] [expr {max($y1, $y2) + $y}]]
}

proc check_flow::grid_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {$layer in $layers} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

set grid_supply_errors {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    set touched 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {![info exists grid_cache([$net getName],$layer)]} {
          set grid_cache([$net getName],$layer) [check_flow::grid_shapes $net $layer]
        }
        lassign [check_flow::place_box $inst $box] px1 py1 px2 py2
        foreach shape $grid_cache([$net getName],$layer) {
          lassign $shape sx1 sy1 sx2 sy2
          if {$sx1 <= $px2 && $px1 <= $sx2 && $sy1 <= $py2 && $py1 <= $sy2} {
            set touched 1
            break
          }
        }
        if {$touched} break
      }
      if {$touched} break
    }
    if {!$touched} {
      lappend grid_supply_errors "[$inst getName]/[$mterm getName] touches no wire or via of [$net getName]"
    }
  }
}
check_flow::result macro_supply $grid_supply_errors "every macro supply pin reaches the power grid"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_flow: $check_flow::failed of [expr {$check_flow::passed + $check_flow::failed}] items failed on [file tail $sdc]"
exit [expr {$check_flow::failed > 0}]
