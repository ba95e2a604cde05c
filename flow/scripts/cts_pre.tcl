# ==============================================================================
# cts_pre.tcl
# Clock wire estimate and macro clock pins ahead of the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, which sizes the tree for a
# lower layer than the M5 to M7 that its wires take.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder balances macros as a tree of their own against the
# registers, which cost the first tree 150 ps of delay buffers. The macro clock
# pins leave the net here and hang D early on the register tree afterwards.
set ::macro_clock_iterms {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend ::macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 978 "Took [llength $::macro_clock_iterms] macro clock pins off the tree."

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# Some gates serve registers spread over the die, and their gated trees were
# the latest branches of the second tree by 50 ps. Such a gate gets a clone for
# each tile of CLOCK_GATE_TILE um that holds its registers, placed at the
# centre of those registers, with the same clock and enables.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr { $::env(CLOCK_GATE_TILE) * $dbu }]
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set x_low  [tcl::mathfunc::min {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set y_low  [tcl::mathfunc::min {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set groups [dict create]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [list [expr { int(($x - $x_low) / $tile) }] [expr { int(($y - $y_low) / $tile) }]] $iterm
  }
  if { [dict size $groups] < 2 } {
    continue
  }

  set index 0
  dict for {key members} $groups {
    set x_sum 0
    set y_sum 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr { $x_sum / [llength $members] }]
    set y [expr { $y_sum / [llength $members] }]
    if { $index == 0 } {
      $gate setLocation $x $y
    } else {
      set name  "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    incr index
  }
}

# ------------------------------------------------------------------------------
# Clock gates in SLVT
# ------------------------------------------------------------------------------

# A gate is one stage of every branch below it, so its SLVT twin takes its
# delay off the insertion delay of each register behind it.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^(ICG\w+_ASAP7_75t)_[A-Z]+$} $name -> stem] && $name != "${stem}_$::env(CLOCK_VT)" } {
    $inst swapMaster [[ord::get_db] findMaster "${stem}_$::env(CLOCK_VT)"]
    incr swapped
  }
}
utl::info FLW 977 "Swapped $swapped clock gates to their $::env(CLOCK_VT) twins."

# The enables now reach further, so their nets are repaired before the tree
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 979 "Placed $clones clock gate clones over [llength $gates] gates."
