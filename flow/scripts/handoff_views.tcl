# ==============================================================================
# handoff_views.tcl
# Abstract and timing view read back at one corner
# ==============================================================================

set problems {}
set corner $::env(HANDOFF_CORNER)

read_liberty $::env(HANDOFF_LIB)
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

# ------------------------------------------------------------------------------
# Abstract: outline, pin edges, blockages
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster csa]
if {$master eq "NULL"} {
  puts "FAIL  abstract has no macro csa"
  exit 1
}
set tech   [[ord::get_db] getTech]
set dbu    [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { lappend problems "csa is of class [$master getType], not BLOCK" }

set top [[$tech findLayer $::env(HANDOFF_MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked {}
foreach box [$master getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= $top} {
    if {![dict exists $blocked [$layer getName]]} { lappend problems "no blockage on [$layer getName]" }
  } else {
    lappend open [$layer getName]
    if {[dict exists $blocked [$layer getName]]} { lappend problems "blockage on [$layer getName]" }
  }
}

# Pin edges, from Timberline-CSA Integration Notes, section 6
set edges {
  ev_*   west
  rate_* east
  wt_*   east
  ahb_*  north
  clk_*  north
  rst_*  north
  scan_* south
}

set signals {}
set supplies {}
set placed {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { dict set supplies [[$box getTechLayer] getName] 1 }
    }
    continue
  }
  lappend signals $name
  set wanted ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} { set wanted $edge; break }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in $open} {
        lappend problems "pin $name on [[$box getTechLayer] getName]"
      }
      if {[$box xMin] <= 0}       { lappend found west }
      if {[$box xMax] >= $width}  { lappend found east }
      if {[$box yMax] >= $height} { lappend found north }
      if {[$box yMin] <= 0}       { lappend found south }
    }
  }
  set found [lsort -unique $found]
  dict incr placed [join $found /]
  if {$wanted eq "" || $found ne $wanted} {
    lappend problems "pin $name on edge '[join $found /]', wanted '$wanted'"
  }
}

puts [format "abstract: %.3f x %.3f um, %d signal pins, edges %s" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signals] $placed]
puts "abstract: blockages on [lsort [dict keys $blocked]], supply pins on [lsort [dict keys $supplies]]"

# ------------------------------------------------------------------------------
# Liberty: cell, pins and arcs
# ------------------------------------------------------------------------------

set library csa_${corner}_late
set cell [get_lib_cells -quiet $library/csa]
if {[llength $cell] != 1} {
  puts "FAIL  no cell csa in library $library"
  exit 1
}
set modelled {}
foreach pin [get_lib_pins -quiet $library/csa/*] {
  dict set modelled [get_name $pin] [get_property $pin direction]
}
# Bus names stand beside their bits, so only the bits are kept
dict for {name direction} $modelled {
  if {[dict exists $modelled "$name\[0\]"]} { dict unset modelled $name }
}
foreach name $signals {
  if {![dict exists $modelled $name]} { lappend problems "pin $name of the abstract is not in the Liberty" }
}

set roles {}
set timed {}
foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
  dict incr roles [$arc role]
  dict set timed [[$arc to] name] [$arc role] 1
}
set untimed {}
dict for {name direction} $modelled {
  if {$name in {VDD VSS} || [string match clk_* $name]} continue
  if {$direction eq "output" && ![dict exists $timed $name {Reg Clk to Q}]} {
    lappend problems "output $name has no clock-to-output arc"
  }
  if {$direction eq "input" && ![dict exists $timed $name setup]} { lappend untimed $name }
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} { lappend problems "the model has no $role arc" }
}
puts "liberty: [dict size $modelled] pins, arcs $roles"
puts "liberty: inputs without setup and hold arcs: [lsort -dictionary $untimed]"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach problem $problems { puts "FAIL  $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS  abstract and Liberty of csa at $corner"
