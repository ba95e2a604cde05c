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
# each buffer moves to the centre of its registers. A tile beside another
# register leaf of the same tree joins that leaf instead. The split adds no
# stage to the tree.

# Worst clock slew of the register clock pins on a net, over the corners
# (ps); of its clock gates alone with the pattern ICG*
proc leaf_slew { net { pattern * } } {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" \
         && [$master getType] == "CORE" && [string match $pattern [$master getName]] } {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
    }
  }
  return $slowest
}

# Worst slew at the loads of a net (ps)
proc load_slew { net } {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
    }
  }
  return $slowest
}

# First cell above a net that is not a buffer: the clock gate or root driver
# of its tree, or the net's name at a port
proc tree_top { net } {
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# A clock gate passes its edge on to every register behind it, so a leaf
# whose gates read over CLOCK_GATE_SLEW is split as well, and a gate whose
# own net reads over it takes the ICGx4 of its threshold. On closure23's
# global route, clknet_leaf_34_clk_core reached bank 0's hold gate, 39 um
# from its buffer, at 50.0 ps, and that gate drove its tree's root buffer
# 17 um away at 39.5 ps, where every other gate read 30.3 ps at its input
# and 14.4 ps at its net. Their wires and the slower cells behind them took
# the 163 latest registers over the insertion limit once routed.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set slow_leaves {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set slew [leaf_slew $net]
  if { $slew > $::env(CLOCK_LEAF_SLEW) || [leaf_slew $net ICG*] > $::env(CLOCK_GATE_SLEW) } {
    lappend slow_leaves [list $net $slew]
  }
}

set slow_gates {}
foreach inst [$block getInsts] {
  if { ![regexp {^ICGx[123]_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated != "NULL" && [load_slew $gated] > $::env(CLOCK_GATE_SLEW) } {
    lappend slow_gates [list $inst $gated [load_slew $gated] ICGx4_ASAP7_75t_$vt]
  }
}

# Register leaves driven by a buffer, with their tree and driver location, as
# targets for registers that lie far from their own leaf. A leaf of clock
# gates is no target, since the gates' own delay puts it about 100 ps ahead
# of the register leaves of its tree.
set leaf_index {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver    NULL
  set registers 0
  set gates     0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match ICG* [$master getName]] } {
      incr gates
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [$master getType] == "CORE" } {
      incr registers
    }
  }
  if { $driver != "NULL" && $registers > 0 && $gates == 0 && [$driver findITerm A] != "NULL" } {
    lappend leaf_index [list $net [tree_top $net] {*}[$driver getLocation]]
  }
}

global_route -start_incremental
set split_nets  {}
set moves       {}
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

  # A tile that lies within CLOCK_LEAF_TILE of the driver of another leaf of
  # the same tree joins that leaf, so that no twin hangs on a long input
  # wire. In closure6 the tile split gave bank 2's stage_valid a twin 40 um
  # from its input net, which read 16.5 ps of wire and took the register
  # to 362.0 ps at the slow corner, the block's latest clock pin, while
  # the leaf's other registers stood at 346.4 ps. A tile that holds a clock
  # gate joins no leaf: on closure12 the weight lanes' gate left a leaf of
  # gates for a register leaf of the same root, far deeper in the tree, and
  # the registers below the gate came at 390.2 ps, over the 350 ps limit.
  $inst setLocation {*}[centre [lindex $parts 0]]
  set top [tree_top $net]
  set twin_nets {}
  foreach moved [lrange $parts 1 end] {
    lassign [centre $moved] moved_x moved_y
    set target   NULL
    set distance $tile
    set targets  $leaf_index
    foreach iterm $moved {
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set targets {}
      }
    }
    foreach entry $targets {
      lassign $entry other other_top other_x other_y
      set gap [expr { abs($other_x - $moved_x) + abs($other_y - $moved_y) }]
      if { $other != $net && $other_top == $top && $gap <= $distance } {
        set target   $other
        set distance $gap
      }
    }
    if { $target != "NULL" } {
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $target
      }
      lappend moves [list $net $target [llength $moved] $distance]
      continue
    }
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

foreach gate $slow_gates {
  lassign $gate inst gated slew master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement
global_route -end_incremental

# The timing repair that follows stops on the parasitics of nets edited here
# unless they are estimated from placement once first (EST-0104 on the
# closure4 trial).
estimate_parasitics -placement
estimate_parasitics -global_routing

set dbu [$block getDbUnitsPerMicron]
foreach move $moves {
  lassign $move net target count distance
  utl::info FLW 968 [format "%d registers of clock leaf %s joined leaf %s, whose driver is %.1f um from them; it reads %.1f ps." \
    $count [$net getName] [$target getName] [expr { double($distance) / $dbu }] [leaf_slew $target]]
}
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
foreach gate $slow_gates {
  lassign $gate inst gated slew master
  utl::info FLW 952 [format "Clock gate %s now %s: its net %s read %.1f ps, now %.1f ps." \
    [$inst getName] $master [$gated getName] $slew [load_slew $gated]]
}
utl::info FLW 966 "[llength $slow_leaves] clock leaves over $::env(CLOCK_LEAF_SLEW) ps or with gates over\
  $::env(CLOCK_GATE_SLEW) ps on the global route, [llength $split_nets] split."
