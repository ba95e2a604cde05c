# ==============================================================================
# handoff_views.tcl
# Abstract and timing view read back at one corner
# ==============================================================================

set problems {}
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_CELL_LIBS) { read_liberty $lib }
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

set cell [get_lib_cells -quiet csa_$corner/csa]
if {[llength $cell] != 1} {
  puts "FAIL  no cell csa in library csa_$corner"
  exit 1
}
set modelled {}
foreach pin [get_lib_pins -quiet csa_$corner/csa/*] {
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
# Top with one instance, timed with the hand-off constraints
# ------------------------------------------------------------------------------

set buses {}
foreach name $signals {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max($bit, [dict get $buses $base]) : $bit}]
  } else {
    dict set buses $name -1
  }
}
set declarations {}
set connections {}
dict for {base msb} $buses {
  set direction [dict get $modelled [expr {$msb < 0 ? $base : "$base\[0\]"}]]
  set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set stream [open $::env(HANDOFF_TOP) w]
puts $stream "module csa_top ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  csa u_csa ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $::env(HANDOFF_TOP)
link_design csa_top
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ------------------------------------------------------------------------------
# Port slack against the flat netlist
# ------------------------------------------------------------------------------

set flat {}
set stream [open $::env(HANDOFF_FLAT_PORTS)]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line name figure slack
  dict set flat "$name $figure" $slack
}
close $stream

# A positive gap is slack that the view shows and the netlist does not
set gaps {}
set compared 0
foreach {group ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    foreach {side figure} {max setup min hold} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$group eq "input" && ![llength [find_timing_paths -from $port -path_delay $side]]} continue
      if {![dict exists $flat "$name $figure"]} {
        lappend problems "$name has $figure slack in the view but none in the netlist"
        continue
      }
      incr compared
      lappend gaps [list [expr {$slack - [dict get $flat "$name $figure"]}] $name ${group}_$figure $slack]
    }
  }
}
set gaps [lsort -real -decreasing -index 0 $gaps]
set widest {}
foreach gap $gaps {
  lassign $gap difference name figure slack
  if {![dict exists $widest $figure]} { dict set widest $figure [list $difference $name $slack] }
}
set stream [open $::env(HANDOFF_SLACK) w]
puts $stream [format "setup %.3f\nhold %.3f" [worst_slack -max] [worst_slack -min]]
dict for {figure gap} $widest {
  lassign $gap difference name slack
  puts $stream [format "gap_%s %.3f %s" $figure $difference $name]
  puts [format "view at %s: %-13s widest gap %+8.3f ps at %s" $corner $figure $difference $name]
}
close $stream
puts [format "view at %s: worst setup %.3f ps, worst hold %.3f ps, %d port slacks compared" \
  $corner [worst_slack -max] [worst_slack -min] $compared]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach problem $problems { puts "FAIL  $problem" }
if {[llength $problems]} { exit 1 }
puts "PASS  abstract and Liberty of csa at $corner"
