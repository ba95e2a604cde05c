# ==============================================================================
# route_clock.tcl
# Clock leaves that the global route made slow
# ==============================================================================

# In closure4 one leaf of queue entry 1, a BUFx12 with seven registers within
# 16 x 11 um, read 19.2 ps of clock slew on the placement estimate but 89.3 ps
# on its global route and 70.9 ps once routed, with 17.2 fF of wire (49 um on
# M5 and 47 um on M3) where the others read at most 46 ps. Sign-off failed
# three of its clock pins at 66.8 ps against 60 ps at the typical corner. The
# global route's figure agreed with the routed one within a few picoseconds on
# every other leaf, so the leaves are read here, on the global route, and a
# leaf over CLOCK_LEAF_SLEW is split in two: a twin of its buffer, on the same
# input net, takes the registers of one half of the leaf, and each buffer
# moves to the centre of its half. The split adds no stage to the tree.

# Worst clock slew of the register clock pins on a net, over the corners (ps)
proc leaf_slew { net } {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" \
         && [[[$iterm getInst] getMaster] getType] == "CORE" } {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
    }
  }
  return $slowest
}

proc leaf_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

estimate_parasitics -global_routing
set block [ord::get_db_block]
set slow_leaves {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set slew [leaf_slew $net]
  if { $slew > $::env(CLOCK_LEAF_SLEW) } {
    lappend slow_leaves [list $net $slew]
  }
}

global_route -start_incremental
set split_nets {}
foreach leaf $slow_leaves {
  lassign $leaf net slew
  set driver NULL
  set sinks  {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $iterm
    }
  }
  set inst [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
  if { $inst == "NULL" || [$inst findITerm A] == "NULL" || [llength $sinks] < 2 } {
    utl::warn FLW 964 "Clock leaf [$net getName] reads [format %.1f $slew] ps, and its\
      driver is no buffer that can be split."
    continue
  }

  # Halves along the longer side of the leaf
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                   >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set sorted [lsort -command [list apply {{axis a b} {
    expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
  }} $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set kept  [lrange $sorted 0 [expr { $half - 1 }]]
  set moved [lrange $sorted $half end]

  set name "clkleaf_split_[llength $split_nets]"
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation {*}[leaf_centre $moved]
  $twin setPlacementStatus PLACED
  $inst setLocation {*}[leaf_centre $kept]
  lappend split_nets [list $net $twin_net $slew]
}
detailed_placement
global_route -end_incremental

# The timing repair that follows stops on the parasitics of nets edited here
# unless they are estimated from placement once first (EST-0104 on the
# closure4 trial).
estimate_parasitics -placement
estimate_parasitics -global_routing

foreach pair $split_nets {
  lassign $pair net twin_net slew
  utl::info FLW 965 [format "Clock leaf %s split: %.1f ps before, %.1f and %.1f ps after." \
    [$net getName] $slew [leaf_slew $net] [leaf_slew $twin_net]]
}
utl::info FLW 966 "[llength $slow_leaves] clock leaves over $::env(CLOCK_LEAF_SLEW) ps on the global route,\
  [llength $split_nets] split."
