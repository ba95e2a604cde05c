# ==============================================================================
# route_clock.tcl
# Clock leaves that the global route made slow
# ==============================================================================

source $::env(HOOK_DIR)/clock_sinks.tcl

# In closure4 one leaf of queue entry 1, a BUFx12 with seven registers within
# 16 x 11 um, read 19.2 ps of clock slew on the placement estimate but 89.3 ps
# on its global route and 70.9 ps once routed, with 17.2 fF of wire (49 um on
# M5 and 47 um on M3) where the others read at most 46 ps. Sign-off failed
# three of its clock pins at 66.8 ps against 60 ps at the typical corner. The
# global route's figure agreed with the routed one within a few picoseconds on
# every other leaf, so the leaves are read here, on the global route, and a
# leaf over CLOCK_LEAF_SLEW is split: twins of its buffer, on the same input
# net, take the registers of the other tiles or of one half of the leaf, and
# each buffer moves to the centre of its registers. The split adds no stage
# to the tree.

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
set split_nets  {}
set split_count 0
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

  # Sinks by tile of CLOCK_LEAF_TILE um, as in the tree's own leaf step. The
  # tile of most sinks stays on the buffer, and each other tile gets a twin.
  # closure5 split its one slow leaf (twelve queue registers and one of bank
  # 2, 40 um east of them) in halves, and the half with the far register
  # read 84.3 ps against 65.2 ps before. A leaf within one tile is split in
  # halves along its longer side.
  set tile [expr { $::env(CLOCK_LEAF_TILE) * [$block getDbUnitsPerMicron] }]
  set groups [dict create]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [list [expr { $x / $tile }] [expr { $y / $tile }]] $iterm
  }
  if { [dict size $groups] > 1 } {
    set parts [lsort -command [list apply {{a b} {
      expr { [llength $b] - [llength $a] }
    }}] [dict values $groups]]
  } else {
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                     >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
    set sorted [lsort -command [list apply {{axis a b} {
      expr { [lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis] }
    }} $axis] $sinks]
    set half [expr { [llength $sorted] / 2 }]
    set parts [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  }

  $inst setLocation {*}[centre [lindex $parts 0]]
  set twin_nets {}
  foreach moved [lrange $parts 1 end] {
    set name "clkleaf_split_$split_count"
    while { [$block findInst $name] != "NULL" } {
      incr split_count
      set name "clkleaf_split_$split_count"
    }
    incr split_count
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[centre $moved]
    $twin setPlacementStatus PLACED
    lappend twin_nets $twin_net
  }
  lappend split_nets [list $net $twin_nets $slew]
}
detailed_placement
global_route -end_incremental

# The timing repair that follows stops on the parasitics of nets edited here
# unless they are estimated from placement once first (EST-0104 on the
# closure4 trial).
estimate_parasitics -placement
estimate_parasitics -global_routing

foreach pair $split_nets {
  lassign $pair net twin_nets slew
  set after [lmap leaf [concat [list $net] $twin_nets] {format %.1f [leaf_slew $leaf]}]
  set worst [tcl::mathfunc::max {*}$after]
  set text [format "Clock leaf %s split in %d: %.1f ps before, %s ps after." \
    [$net getName] [llength $after] $slew [join $after {, }]]
  if { $worst > $::env(CLOCK_LEAF_SLEW) } {
    utl::warn FLW 967 "$text"
  } else {
    utl::info FLW 965 "$text"
  }
}
utl::info FLW 966 "[llength $slow_leaves] clock leaves over $::env(CLOCK_LEAF_SLEW) ps on the global route,\
  [llength $split_nets] split."
