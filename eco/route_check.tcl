# ==============================================================================
# route_check.tcl
# Router's rule check of the ECO database around its nets
# ==============================================================================

# In the scratch session the held wires are special, and the router does not
# hold the changed nets to the corner and end-of-line rules against them.
# Here every net is a regular net again, so the router's checker sees those
# rules. A violation at a held signal net that stays on the route's layers
# asks for that net to be released; any other on one of the route's layers
# asks for an obstruction there, so that the next route keeps away from the
# held wire.
read_db $::env(ECO_ODB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set first  [[$tech findLayer [lindex [split $::env(ECO_ROUTE_LAYERS) -] 0]] getRoutingLevel]
set top    [[$tech findLayer [lindex [split $::env(ECO_ROUTE_LAYERS) -] end]] getRoutingLevel]
set margin [expr { int(0.05 * $dbu) }]

set stream  [open $::env(ECO_NETS) r]
set changed [dict create]
foreach name [split [read $stream] "\n"] {
  if { [string trim $name] ne "" } {
    dict set changed [string trim $name] 1
  }
}
close $stream

# Box around every pin of the changed nets
set x1 ""
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 820 "Changed net $name is not in the ECO database."
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { $x1 eq "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr { min($x1, [$box xMin]) }]
    set y1 [expr { min($y1, [$box yMin]) }]
    set x2 [expr { max($x2, [$box xMax]) }]
    set y2 [expr { max($y2, [$box yMax]) }]
  }
}
# The checker takes its box in database units: in microns it read a box of a
# few nanometres and found nothing where a moved cell left nine violations
set pad [expr { 5 * $dbu }]
drt::check_drc -output_file $::env(ECO_CHECK_REPORT) \
  -box [list [expr { $x1 - $pad }] [expr { $y1 - $pad }] [expr { $x2 + $pad }] [expr { $y2 + $pad }]]

proc releasable { net top } {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] } {
    return 0
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $step] } {
      set shape [$step cget -shape]
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top } {
        return 0
      }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------

set stream [open $::env(ECO_CHECK_REPORT) r]
set text   [read $stream]
close $stream

set releases     {}
set obstructions {}
set counted      0
set others       0
foreach block_text [lrange [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] 0 end] {
  if { ![regexp {srcs:\s*([^\n]*)} $block_text -> sources]
       || ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s+(\S+)} \
              $block_text -> bx1 by1 bx2 by2 layer] } {
    utl::error FLW 821 "Unread violation in $::env(ECO_CHECK_REPORT): $block_text"
  }
  set names {}
  foreach source [split $sources] {
    if { [regexp {^net:(.+)$} $source -> name] } {
      lappend names $name
    }
  }
  set ours 0
  foreach name $names {
    if { [dict exists $changed $name] } {
      set ours 1
    }
  }
  if { !$ours } {
    incr others
    continue
  }
  incr counted
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if { ![dict exists $changed $name] && $net ne "NULL" && [releasable $net $top] } {
      lappend releases $name
      set released 1
    }
  }
  set level [[$tech findLayer $layer] getRoutingLevel]
  if { !$released && $level >= $first && $level <= $top } {
    lappend obstructions [format "%s %.3f %.3f %.3f %.3f" $layer \
      [expr { $bx1 - double($margin) / $dbu }] [expr { $by1 - double($margin) / $dbu }] \
      [expr { $bx2 + double($margin) / $dbu }] [expr { $by2 + double($margin) / $dbu }]]
  }
}

utl::info FLW 822 "$counted violations at the changed nets, $others elsewhere in the box."
if { $counted > 0 } {
  foreach {file lines} [list $::env(ECO_RELEASE_REQUEST) [lsort -unique $releases] \
                             $::env(ECO_OBSTRUCTION_REQUEST) $obstructions] {
    if { [llength $lines] > 0 } {
      set stream [open $file w]
      puts $stream [join $lines "\n"]
      close $stream
    }
  }
  utl::error FLW 823 "$counted violations at the changed nets: [llength [lsort -unique $releases]] nets to release, [llength $obstructions] obstructions."
}
