# ==============================================================================
# route_held.tcl
# Changed nets routed among held wires
# ==============================================================================

# Scratch session from the patched DEF. The routers change every regular net
# they are given, and wire type FIXED does not stop them, so every net that
# keeps its wires is turned into a special net here. The sign-off notes
# (closing, ECOs) report a crash when this starts from the .odb.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set stream  [open $::env(ECO_NETS) r]
set names   [split [read $stream] "\n"]
close $stream
if { [info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)] } {
  set stream [open $::env(ECO_RELEASED) r]
  set names  [concat $names [split [read $stream] "\n"]]
  close $stream
}
set changed {}
foreach name $names {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 801 "Changed net $name is not in the design."
  }
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    utl::error FLW 802 "Changed net $name is a [string tolower [$net getSigType]] or special net."
  }
  lappend changed $net
}
if { [llength $changed] == 0 } {
  utl::error FLW 803 "No changed nets in $::env(ECO_NETS)."
}

foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 804 "Removed the wires of [llength $changed] changed nets."

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Each segment and via of a regular wire becomes a box of a special wire,
# with the same rectangle or the same via at the same place
proc hold_net { net } {
  set wire   [$net getWire]
  set swire  [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  set boxes  0
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $step] } {
      set shape [$step cget -shape]
      if { [$shape isVia] } {
        set point [$step cget -point]
        set via   [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return $boxes
}

set start [clock seconds]
set held  0
set boxes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  incr boxes [hold_net $net]
  incr held
}
utl::info FLW 805 "Held $held nets as $boxes special boxes in [expr { [clock seconds] - $start }] s."

# A net left without wires and not in the list would be routed here and
# then dropped by the splice
set unlisted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && $net ni $changed
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unlisted [$net getName]
  }
}
if { [llength $unlisted] > 0 } {
  utl::error FLW 811 "[llength $unlisted] unrouted nets are not in the list: [lrange $unlisted 0 9]"
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The changed nets can be kept below the layers that must stay as they are
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if { [info exists ::env(ECO_ROUTE_LAYERS)] && $::env(ECO_ROUTE_LAYERS) ne "" } {
  set layers $::env(ECO_ROUTE_LAYERS)
}
set_routing_layers -signal $layers

# A held wire can cover the only access of a spare's pin, which no number
# of passes clears (base1: the OAI21's A1 under net13956 on M2). The signal
# nets that the violations name are then written out, and the stage runs
# again with them released: routed with the changed nets, and listed in the
# record. A clock or supply net is never released.
set iterations [expr { [info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64 }]
set report     $::env(ECO_REPORT_DIR)/route_held_drc.rpt

# The detailed router does not hold a routed net to the corner and end-of-line
# rules against special wires, so the held route of base1 left 35 such
# violations that sign-off found against held nets. The changed nets are
# therefore routed at a multiple of each layer's spacing, under a rule that
# is taken off again before their wires are written.
set spacing_rule ""
if { [info exists ::env(ECO_ROUTE_SPACING)] && $::env(ECO_ROUTE_SPACING) > 1 } {
  set tech    [ord::get_db_tech]
  set dbu     [$block getDbUnitsPerMicron]
  set first   [[$tech findLayer [lindex [split $layers -] 0]] getRoutingLevel]
  set last    [[$tech findLayer [lindex [split $layers -] end]] getRoutingLevel]
  set spacing {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first && [$layer getRoutingLevel] <= $last } {
      lappend spacing [$layer getName] [expr { ceil($::env(ECO_ROUTE_SPACING) * [$layer getSpacing]) / double($dbu) }]
    }
  }
  create_ndr -name eco_route_spacing -spacing $spacing
  foreach net $changed {
    assign_ndr -ndr eco_route_spacing -net [$net getName]
  }
  set spacing_rule eco_route_spacing
  utl::info FLW 814 "Changed nets routed at spacing $spacing um."
}

# Obstructions where an earlier round's wires broke a rule at a held wire
# that cannot be released (eco/route_check.tcl)
if { [info exists ::env(ECO_OBSTRUCTIONS)] && [file exists $::env(ECO_OBSTRUCTIONS)] } {
  set stream [open $::env(ECO_OBSTRUCTIONS) r]
  set count  0
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] != 5 } {
      continue
    }
    lassign $line name ox1 oy1 ox2 oy2
    set dbu [$block getDbUnitsPerMicron]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [expr { int($ox1 * $dbu) }] [expr { int($oy1 * $dbu) }] [expr { int($ox2 * $dbu) }] [expr { int($oy2 * $dbu) }]
    incr count
  }
  close $stream
  utl::info FLW 815 "$count obstructions from earlier rounds."
}

global_route -verbose
detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations

# A net held on a layer above the route's would change that layer when it is
# routed again, so it is never released
set top_level [[[ord::get_db_tech] findLayer [lindex [split $layers -] end]] getRoutingLevel]
proc releasable { net top_level } {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    return 0
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getRoutingLevel] > $top_level } {
        return 0
      }
    }
  }
  return 1
}

set stream [open $report r]
set text   [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $text]
if { $violations > 0 } {
  set blocking {}
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [split $sources] {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net eq "NULL" || ![$net isSpecial] } {
        continue
      }
      if { [$net getSigType] in {POWER GROUND CLOCK} } {
        utl::error FLW 812 "The route left $violations violations, one at the held [string tolower [$net getSigType]] net $name."
      }
      if { [releasable $net $top_level] } {
        lappend blocking $name
      }
    }
  }
  # A violation between two changed nets at a spare's pins names no held
  # net. The held signal nets with a wire within 0.2 um of it are then
  # released, so that the router has room beside the pins.
  if { [llength $blocking] == 0 } {
    set margin [expr { int(0.2 * [$block getDbUnitsPerMicron]) }]
    set windows {}
    foreach {all x1 y1 x2 y2 layer} [regexp -all -inline -line \
        {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s+(\S+)} $text] {
      set dbu [$block getDbUnitsPerMicron]
      lappend windows [list $layer [expr { int($x1 * $dbu) - $margin }] [expr { int($y1 * $dbu) - $margin }] \
                                   [expr { int($x2 * $dbu) + $margin }] [expr { int($y2 * $dbu) + $margin }]]
    }
    foreach net [$block getNets] {
      if { ![$net isSpecial] || ![releasable $net $top_level] } {
        continue
      }
      set near 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [$box getTechLayer]
          if { $layer eq "NULL" } {
            continue
          }
          foreach window $windows {
            lassign $window name wx1 wy1 wx2 wy2
            if { [$layer getName] eq $name && [$box xMin] < $wx2 && $wx1 < [$box xMax]
                 && [$box yMin] < $wy2 && $wy1 < [$box yMax] } {
              set near 1
            }
          }
        }
      }
      if { $near } {
        lappend blocking [$net getName]
      }
    }
  }
  set blocking [lsort -unique $blocking]
  if { [llength $blocking] > 0 && [info exists ::env(ECO_RELEASE_REQUEST)] } {
    set stream [open $::env(ECO_RELEASE_REQUEST) w]
    puts $stream [join $blocking "\n"]
    close $stream
  }
  utl::error FLW 806 "The route left $violations violations (route_held_drc.rpt), at held signal nets: [join $blocking {, }]."
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Opens: every pin of a changed net must touch one connected group of its
# wire shapes, vias included
proc net_rects { net } {
  set groups {}
  foreach iterm [$net getITerms] {
    set rects {}
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      if { [$layer getType] eq "ROUTING" } {
        lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    lappend groups [list pin $rects]
  }
  foreach bterm [$net getBTerms] {
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend groups [list pin $rects]
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $groups
  }
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $step] } {
      set shape [$step cget -shape]
      set rects {}
      if { [$shape isVia] } {
        set point [$step cget -point]
        set via   [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { [$layer getType] eq "ROUTING" } {
            lappend rects [list [$layer getName] \
              [expr { [$box xMin] + [$point getX] }] [expr { [$box yMin] + [$point getY] }] \
              [expr { [$box xMax] + [$point getX] }] [expr { [$box yMax] + [$point getY] }]]
          }
        }
      } else {
        set box [$shape getBox]
        lappend rects [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend groups [list wire $rects]
    }
  }
  return $groups
}

proc touches { first second } {
  foreach a $first {
    foreach b $second {
      lassign $a layer_a ax1 ay1 ax2 ay2
      lassign $b layer_b bx1 by1 bx2 by2
      if { $layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
        return 1
      }
    }
  }
  return 0
}

proc open_pins { net } {
  set groups [net_rects $net]
  set count  [llength $groups]
  set reached [lrepeat $count 0]
  lset reached 0 1
  set queue {0}
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue   [lrange $queue 1 end]
    for { set i 0 } { $i < $count } { incr i } {
      if { ![lindex $reached $i] && [touches [lindex $groups $current 1] [lindex $groups $i 1]] } {
        lset reached $i 1
        lappend queue $i
      }
    }
  }
  set open 0
  for { set i 0 } { $i < $count } { incr i } {
    if { ![lindex $reached $i] && [lindex $groups $i 0] eq "pin" } {
      incr open
    }
  }
  return $open
}

set failed 0
foreach net $changed {
  set open [open_pins $net]
  if { [$net getWire] eq "NULL" } {
    utl::warn FLW 807 "Changed net [$net getName] has no wire."
    incr failed
  } elseif { $open > 0 } {
    utl::warn FLW 808 "Changed net [$net getName] leaves $open pins unconnected."
    incr failed
  }
}
if { $failed > 0 } {
  utl::error FLW 809 "$failed changed nets are not routed completely."
}
utl::info FLW 810 "[llength $changed] nets routed with every pin connected and no violation."

if { $spacing_rule ne "" } {
  foreach net $changed {
    $net setNonDefaultRule NULL
  }
}

set stream [open $::env(ECO_ROUTED_NETS) w]
puts $stream [join [lmap net $changed { $net getName }] "\n"]
close $stream

write_def $::env(ECO_ROUTED_DEF)
