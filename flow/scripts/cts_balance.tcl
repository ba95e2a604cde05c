# ==============================================================================
# cts_balance.tcl
# Core tree balance and macro clock taps
# ==============================================================================

source $::env(HOOK_DIR)/clock_sinks.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set ::to_ps [expr { [sta::unit_scale time] / 1e-12 }]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock port above a tree net, and whether a clock gate lies between
proc tree_root { net } {
  set gated 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $gated]
    }
    set driver [driver_iterm $net]
    if { $driver == "NULL" } {
      break
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      set gated 1
    }
    set net [clock_input [$driver getInst]]
  }
  return [list "" $gated]
}

proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ![$master isBlock] && [[$iterm getMTerm] getName] == "CLK" \
                 && ![string match ICG* [$master getName]] }]
}

proc arrival_ps { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr { [get_property $pin arrival_max_rise] * $::to_ps }]
}

proc location_um { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Nets of one clock that drive register clock pins, with their arrival range
proc leaf_arrivals { port } {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if { [is_register_clock $iterm] } {
        lappend arrivals [arrival_ps $iterm]
      }
    }
    if { $arrivals != {} && [lindex [tree_root $net] 0] == $port } {
      dict set leaves [$net getName] [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  return $leaves
}

proc spread_line { leaves } {
  set early {}
  set late  {}
  dict for {net range} $leaves {
    lappend early [lindex $range 0]
    lappend late  [lindex $range 1]
  }
  return [format "%d leaves, %.1f to %.1f ps" [dict size $leaves] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Buffers in series at the driver of a net
proc delay_net { net_name count } {
  set net  [[ord::get_db_block] findNet $net_name]
  set location [location_um [[driver_iterm $net] getInst]]
  for { set index 0 } { $index < $count } { incr index } {
    set name "clkbal_$::balance_count"
    insert_buffer -net $net_name -buffer_cell $::env(CLOCK_BALANCE_CELL) -location $location \
      -buffer_name $name -net_name ${name}_net
    incr ::balance_count
  }
}

# ------------------------------------------------------------------------------
# Builder delay buffers
# ------------------------------------------------------------------------------

# The tree builder pads branches to its own latency estimate, which left the
# core registers up to 150 ps later than their deepest branch needs. Its delay
# buffers come out, and the branches are balanced again by measured arrival.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set input  [clock_input $inst]
  set output [[$inst findITerm Y] getNet]
  if { [lindex [tree_root $input] 0] != "clk_core" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves [leaf_arrivals clk_core]
utl::info FLW 973 "Removed $removed builder delay buffers, core tree [spread_line $leaves]."

# ------------------------------------------------------------------------------
# Spread clock leaves
# ------------------------------------------------------------------------------

# The tree builder left some leaf buffers beside their dummy loads, up to
# 120 um from their registers, and put registers up to 170 um apart on one
# leaf. Those registers saw a clock edge of up to 170 ps. On such a leaf the
# dummy loads go, and the registers of each tile of CLOCK_LEAF_TILE um get a
# buffer of their own at their centre, or the driver moves there when they
# all share one tile.
set tile [expr { $::env(CLOCK_LEAF_TILE) * $dbu }]

# Leaf buffer driving the clock pins of the given registers from their centre
proc leaf_buffer { name iterms } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $iterms] x y
  insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) \
    -load_pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/CLK"}] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
}

set spread {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set driver  NULL
  set sinks   {}
  set dummies {}
  set slowest 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $iterm
      set pin [get_pins "[$inst getName]/CLK"]
      set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
    }
  }
  if { $driver != "NULL" && $sinks != {} && $slowest > $::env(CLOCK_LEAF_SLEW) } {
    lappend spread [list $net $driver $sinks $dummies]
  }
}

# The database edits come first and the parasitics are estimated again
# before the buffers go in, since insert_buffer stops on parasitics of
# removed cells (EST-0104).
set tiled {}
foreach leaf $spread {
  lassign $leaf net driver sinks dummies
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  set groups [dict create]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [list [expr { $x / $tile }] [expr { $y / $tile }]] $iterm
  }
  if { [dict size $groups] == 1 } {
    [$driver getInst] setLocation {*}[centre $sinks]
  } else {
    lappend tiled $groups
  }
}
estimate_parasitics -placement

set split 0
foreach groups $tiled {
  dict for {key members} $groups {
    leaf_buffer "clkleaf_$split" $members
    incr split
  }
}
estimate_parasitics -placement
set leaves [leaf_arrivals clk_core]
utl::info FLW 981 "[llength $spread] clock leaves over $::env(CLOCK_LEAF_SLEW) ps, $split tile buffers added, core tree [spread_line $leaves]."

# ------------------------------------------------------------------------------
# Registers on upper tree nets
# ------------------------------------------------------------------------------

# A register on a net that also drives tree buffers or clock gates makes that
# net a leaf, and the leaf passes below then delay every branch under it. On
# closure2 one queue_count register on clknet_1_1_0 took seven balance buffers
# there, which moved nine leaf buffers 140 ps later. Such registers get a
# leaf buffer of their own at their centre.
set lifted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lindex [tree_root $net] 0] != "clk_core" } {
    continue
  }
  set registers {}
  set branches  0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
      continue
    }
    if { [is_register_clock $iterm] } {
      lappend registers $iterm
    } else {
      incr branches
    }
  }
  if { $registers == {} || $branches == 0 } {
    continue
  }
  leaf_buffer "clkreg_$lifted" $registers
  incr lifted
}
estimate_parasitics -placement
set leaves [leaf_arrivals clk_core]
utl::info FLW 985 "$lifted upper tree nets gave their registers a leaf buffer, core tree [spread_line $leaves]."

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# Leaves earlier than the window below the latest leaf get buffers in series,
# first at their clock gate's output for a whole gated branch, then at the
# leaf's own driver.
set ::balance_count 0
set step   $::env(CLOCK_BALANCE_STEP)
set window $::env(CLOCK_BALANCE_WINDOW)
set latest 0.0
dict for {net range} $leaves {
  set latest [expr { max($latest, [lindex $range 1]) }]
}
set floor [expr { $latest - $window }]

set branches [dict create]
dict for {net range} $leaves {
  set node [$block findNet $net]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [driver_iterm $node]
    if { $driver == "NULL" || [[$driver getInst] getMaster] == "NULL" } {
      break
    }
    if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict lappend branches [$node getName] $range
      break
    }
    set node [clock_input [$driver getInst]]
    if { $node == "NULL" } {
      break
    }
  }
}
set added 0
dict for {net ranges} $branches {
  set early [tcl::mathfunc::min {*}[lmap range $ranges {lindex $range 0}]]
  set late  [tcl::mathfunc::max {*}[lmap range $ranges {lindex $range 1}]]
  set count [expr { min(int(($latest - $late) / $step), int(ceil(($floor - $early) / $step))) }]
  if { $count > 0 } {
    delay_net $net $count
    incr added $count
  }
}
estimate_parasitics -placement
set leaves [leaf_arrivals clk_core]
utl::info FLW 974 "Gated branches took $added buffers, core tree [spread_line $leaves]."

for { set pass 0 } { $pass < 3 } { incr pass } {
  set added 0
  dict for {net range} $leaves {
    lassign $range early late
    set count [expr { min(int(($latest - $late) / $step + 0.3), int(ceil(($floor - $early) / $step))) }]
    if { $count > 0 } {
      delay_net $net $count
      incr added $count
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
  set leaves [leaf_arrivals clk_core]
  utl::info FLW 975 "Leaf pass $pass took $added buffers, core tree [spread_line $leaves]."
}

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------

# The macros left the tree builder's view, since it balances them as a tree of
# their own. They get a trunk of their own: a buffer on the port net beside
# the root buffer, one buffer for each bank column at the core's middle
# height, and one buffer at the clock pins of each macro. Each macro early of
# its target is then delayed in steps up to D ahead of the register mean.
# Taps on the register tree left the macros 40 to 100 ps late, a trunk behind
# the root buffer 95 ps late, and trunk buffers at the clock pin loaded the
# port net so that the whole register tree came 40 ps later.
set total 0.0
set count 0
dict for {net range} $leaves {
  set total [expr { $total + [lindex $range 0] + [lindex $range 1] }]
  incr count 2
}
set mean   [expr { $total / $count }]
set target [expr { $mean - $::env(MACRO_CLOCK_DELAY_SLOW) }]

set ::buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_CELL)]

proc clock_buffer { name input x y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst  [odb::dbInst_create $block $::buffer_master $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Trunk buffer on the port net beside the root buffer, whose input lies at the
# end of the port net's wire from the clock pin
set root_inst NULL
foreach iterm [[$block findNet clk_core] getITerms] {
  if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set root_inst [$iterm getInst]
  }
}
if { $root_inst == "NULL" } {
  utl::error FLW 982 "No root buffer on clk_core."
}
set trunk [clock_buffer macro_trunk [$block findNet clk_core] {*}[location_um $root_inst]]

# Clock pins of each macro, by bank column
set columns [dict create]
foreach iterm $::macro_clock_iterms {
  set macro [$iterm getInst]
  if { ![regexp {bank[^0-9]*([0-9]+)} [$macro getName] -> bank] } {
    utl::error FLW 983 "Cannot tell the bank of macro [$macro getName]."
  }
  dict lappend columns $bank $iterm
}

set core_box  [$block getCoreArea]
set middle_y  [expr { double([$core_box yMin] + [$core_box yMax]) / 2 / $dbu }]
set tap_plan  [dict create]
set tap_count 0
dict for {bank iterms} $columns {
  set pins_of [dict create]
  foreach iterm $iterms {
    dict lappend pins_of [$iterm getInst] $iterm
  }
  set x_sum 0.0
  foreach macro [dict keys $pins_of] {
    set box   [$macro getBBox]
    set x_sum [expr { $x_sum + double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  }
  set column_net [clock_buffer macro_column_$bank $trunk [expr { $x_sum / [dict size $pins_of] }] $middle_y]

  dict for {macro pins} $pins_of {
    set box [[lindex $pins 0] getBBox]
    set net [clock_buffer clktap_$tap_count $column_net \
               [expr { double([$box xCenter]) / $dbu }] [expr { double([$box yCenter]) / $dbu }]]
    foreach iterm $pins {
      $iterm connect $net
    }
    dict set tap_plan $macro [dict create pins $pins net [$net getName]]
    incr tap_count
  }
}
estimate_parasitics -placement
set macro_arrivals [lmap iterm $::macro_clock_iterms {arrival_ps $iterm}]
utl::info FLW 984 [format "Macro trunk gives %.1f to %.1f ps before its delays, against %.1f ps." \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] $target]

# Each tap is delayed in steps up to its target
for { set pass 0 } { $pass < 2 } { incr pass } {
  set added 0
  dict for {macro plan} $tap_plan {
    set arrival [arrival_ps [lindex [dict get $plan pins] 0]]
    set count [expr { int(round(($target - $arrival) / $step)) }]
    if { $count > 0 } {
      delay_net [dict get $plan net] $count
      incr added $count
    }
  }
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}

set macro_arrivals [lmap iterm $::macro_clock_iterms {arrival_ps $iterm}]
utl::info FLW 976 [format "Macro clock pins %.1f to %.1f ps against %.1f ps, register mean %.1f ps, core tree %s." \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] $target $mean \
  [spread_line [leaf_arrivals clk_core]]]

# ------------------------------------------------------------------------------
# Clock pin buffer
# ------------------------------------------------------------------------------

# The specification models the chip's driver of each port as a BUFx2, which
# on closure2 took 70 ps and a 160 ps edge to bring clk_core over 75 um of
# port net to the root and trunk buffers. A tree buffer at the pin leaves the
# BUFx2 only its input to drive.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y   [expr { min([$pin_box yMin], [$core_box yMax] - $dbu) }]
set pin_y   [expr { max($pin_y, [$core_box yMin] + $dbu) }]
insert_buffer -net clk_core -buffer_cell $::env(CLOCK_BALANCE_CELL) \
  -location [list [expr { double([$pin_box xCenter]) / $dbu }] [expr { double($pin_y) / $dbu }]] \
  -buffer_name clock_pin_core -net_name clock_pin_core_net
estimate_parasitics -placement
set macro_arrivals [lmap iterm $::macro_clock_iterms {arrival_ps $iterm}]
utl::info FLW 987 [format "Clock pin buffer: macro clock pins %.1f to %.1f ps, core tree %s." \
  [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
  [spread_line [leaf_arrivals clk_core]]]
