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
# Register tree above its leaves
# ------------------------------------------------------------------------------

# The builder stops dividing a tree at 15 sinks a region, so it hung the 24
# leaf buffers of the register tree from two buffers, each over up to 120 um
# of wire. On closure9 the far leaf buffers of both halves saw a 164 ps edge
# after routing, against the clock-path limit of 75 ps, and buffers added for
# the far groups on those nets (closure10) left nets with several long
# branches, whose buffer inputs routed at up to 92.6 ps. The tree between the
# register tree's root buffer and its leaf buffers is therefore built again:
# a group of leaf buffers is halved along the longer side of its box until it
# holds at most CLOCK_TOP_FANOUT of them within CLOCK_TOP_SPAN um of half
# perimeter together with its driver; each half is driven by a buffer at its
# centre, and a buffer further than CLOCK_TOP_REACH um from its driver is fed
# through repeaters on the straight line between them. Every net of the upper
# register tree then has short branches.
set ::top_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
set ::top_reach  [expr { $::env(CLOCK_TOP_REACH) * $dbu }]
set ::top_span   [expr { $::env(CLOCK_TOP_SPAN) * $dbu }]
set ::top_fanout $::env(CLOCK_TOP_FANOUT)
set ::top_count  0

# Clock buffer of the given master at (x, y) in um, fed by the given net;
# returns its output net
proc tree_buffer { master name input x y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Buffer of the upper register tree at (x, y) in database units
proc top_buffer { input x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [tree_buffer $::top_master "clktop_$::top_count" $input \
             [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  incr ::top_count
  return $net
}

# Repeaters from a driver at (x0, y0) towards (x, y) until the rest lies
# within reach; returns the net to connect there and its driver's place
proc reach_toward { net x0 y0 x y } {
  while { abs($x - $x0) + abs($y - $y0) > $::top_reach } {
    set share [expr { double($::top_reach) / (abs($x - $x0) + abs($y - $y0)) }]
    set x0  [expr { round($x0 + ($x - $x0) * $share) }]
    set y0  [expr { round($y0 + ($y - $y0) * $share) }]
    set net [top_buffer $net $x0 $y0]
  }
  return [list $net $x0 $y0]
}

# Drive the sinks, each {input x y}, from a net whose driver stands at (x0, y0)
proc grow_top { net x0 y0 sinks } {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_low  [tcl::mathfunc::min $x0 {*}$xs]
  set x_high [tcl::mathfunc::max $x0 {*}$xs]
  set y_low  [tcl::mathfunc::min $y0 {*}$ys]
  set y_high [tcl::mathfunc::max $y0 {*}$ys]
  set span   [expr { $x_high - $x_low + $y_high - $y_low }]
  if { [llength $sinks] == 1 } {
    lassign [lindex $sinks 0] input x y
    $input connect [lindex [reach_toward $net $x0 $y0 $x $y] 0]
    return
  }
  if { [llength $sinks] <= $::top_fanout && $span <= $::top_span } {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  foreach group [two_groups $sinks] {
    lassign [sink_centre $group] x y
    lassign [reach_toward $net $x0 $y0 $x $y] feed
    grow_top [top_buffer $feed $x $y] $x $y $group
  }
}

# Centre of sinks, each {input x y}
proc sink_centre { sinks } {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr { $x + [lindex $sink 1] }]
    set y [expr { $y + [lindex $sink 2] }]
  }
  return [list [expr { round($x / [llength $sinks]) }] [expr { round($y / [llength $sinks]) }]]
}

# Sinks in two groups around two centres, which start at the two halves of
# the longer side and move to their groups' centres until no sink changes
# group, so that a group of sinks far apart splits at its widest gap
proc two_groups { sinks } {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted  [lsort -integer -index $axis $sinks]
  set half    [expr { [llength $sorted] / 2 }]
  set groups  [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
  set centres [lmap group $groups {sink_centre $group}]
  for { set pass 0 } { $pass < 32 } { incr pass } {
    set next [list {} {}]
    foreach sink $sorted {
      lassign $sink input x y
      set near [lmap centre $centres {
        expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }
      }]
      set side [expr { [lindex $near 1] < [lindex $near 0] ? 1 : 0 }]
      lset next $side [concat [lindex $next $side] [list $sink]]
    }
    if { $next == $groups || [lindex $next 0] == {} || [lindex $next 1] == {} } {
      break
    }
    set groups  $next
    set centres [lmap group $groups {sink_centre $group}]
  }
  return $groups
}

# Whether a net drives register clock pins
proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [is_register_clock $iterm] } {
      return 1
    }
  }
  return 0
}

# Cells below a tree buffer: buffers whose nets drive register clock pins are
# leaves and the other buffers intermediate; a cell whose output is
# unconnected is a dummy load, and a clock gate is noted
proc tree_below { inst } {
  set below [dict create leaves {} middle {} dummies {} gated 0 other {}]
  set pending [list [[$inst findITerm Y] getNet]]
  while { $pending != {} } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [drives_registers $net] } {
      break
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set cell   [$iterm getInst]
      set master [[$cell getMaster] getName]
      set output [$cell findITerm Y]
      if { [string match ICG* $master] } {
        dict set below gated 1
      } elseif { $output != "NULL" && [$output getNet] == "NULL" } {
        dict lappend below dummies $cell
      } elseif { [string match BUF* $master] && $output != "NULL" } {
        if { [drives_registers [$output getNet]] } {
          dict lappend below leaves $cell
        } else {
          dict lappend below middle $cell
          lappend pending [$output getNet]
        }
      } else {
        dict lappend below other $cell
      }
    }
  }
  return $below
}

set top_root  NULL
set top_below {}
foreach iterm [[$block findNet clk_core] getITerms] {
  set cell [$iterm getInst]
  if { [$iterm isOutputSignal] || ![string match BUF* [[$cell getMaster] getName]] } {
    continue
  }
  set below [tree_below $cell]
  if { ![dict get $below gated] } {
    if { $top_root != "NULL" } {
      utl::error FLW 957 "Two register trees below clk_core: [$top_root getName] and [$cell getName]."
    }
    set top_root  $cell
    set top_below $below
  }
}
if { $top_root == "NULL" } {
  utl::error FLW 956 "No register tree below clk_core."
}
if { [dict get $top_below other] != {} } {
  utl::error FLW 955 "Register tree cells of unknown kind: [lmap cell [dict get $top_below other] {$cell getName}]."
}

# The database edits come first, then the new buffers. The builder marks its
# buffers and nets dont-touch; the leaf buffers and the root net get the mark
# back once connected.
set top_root_net [[$top_root findITerm Y] getNet]
set top_marked [dict create]
foreach object [concat [dict get $top_below leaves] [dict get $top_below middle] \
                  [dict get $top_below dummies] [list $top_root_net]] {
  dict set top_marked $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}
set top_sinks {}
foreach leaf [dict get $top_below leaves] {
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] x y
  lappend top_sinks [list $input $x $y]
  $input disconnect
}
foreach cell [dict get $top_below dummies] {
  odb::dbInst_destroy $cell
}
set top_nets {}
foreach cell [dict get $top_below middle] {
  lappend top_nets [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
}
foreach net $top_nets {
  odb::dbNet_destroy $net
}
lassign [$top_root getLocation] x y
grow_top $top_root_net $x $y $top_sinks
foreach object [concat [dict get $top_below leaves] [list $top_root_net]] {
  $object setDoNotTouch [dict get $top_marked $object]
}
estimate_parasitics -placement

set top_slew 0.0
set top_pin  ""
set top_cells [dict get $top_below leaves]
foreach inst [$block getInsts] {
  if { [string match clktop_* [$inst getName]] } {
    lappend top_cells $inst
  }
}
foreach inst $top_cells {
  set pin  [get_pins "[$inst getName]/A"]
  set slew [get_property $pin slew_max]
  if { $slew > $top_slew } {
    set top_slew $slew
    set top_pin  [$inst getName]/A
  }
}
set leaves [leaf_arrivals clk_core]
utl::info FLW 959 [format "Register tree below %s: %d leaf buffers, %d buffers and %d dummy loads out, %d buffers in; worst input edge %.1f ps at %s; core tree %s." \
  [$top_root getName] [llength $top_sinks] [llength [dict get $top_below middle]] \
  [llength [dict get $top_below dummies]] $::top_count $top_slew $top_pin \
  [spread_line $leaves]]
# ------------------------------------------------------------------------------
# Upper nets of the gated trees
# ------------------------------------------------------------------------------

# Above the clock gates the builder drives each quarter of the core from one
# buffer, and on closure9's placement the north-east one read 74.6 ps at its
# loads on the placement estimate. A net of the core tree that drives only
# tree cells and reads over CLOCK_TWIN_SLEW gets a twin of its buffer on the
# same input net: its loads fall in two groups as above, and each of the two
# buffers moves to the centre of its group. The twin adds no stage to the
# tree, but its input lengthens the net above. On closure11 a twin for a net
# that read 64.4 ps hung 78 um from its driver, its input read 78.6 ps after
# routing, and the latest register, below that net, came 5.2 ps later than on
# closure9; so only a net near the clock-path limit takes a twin.
# Output of a tree buffer or clock gate, or NULL for any other cell; a dummy
# load is a tree buffer or inverter with its output unconnected
proc tree_output { cell } {
  set master [[$cell getMaster] getName]
  if { [string match ICG* $master] } {
    return [$cell findITerm GCLK]
  }
  if { [regexp {^(BUF|INV|CKINV)} $master] } {
    set output [$cell findITerm Y]
    if { $output != "NULL" && ([string match BUF* $master] || [$output getNet] == "NULL") } {
      return $output
    }
  }
  return NULL
}

proc tree_cell_nets { port } {
  set block   [ord::get_db_block]
  set nets    {}
  set pending [list [$block findNet $port]]
  while { $pending != {} } {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set cells   1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set output [tree_output [$iterm getInst]]
      if { $output == "NULL" } {
        set cells 0
      } elseif { [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      }
    }
    if { $cells && [$net getName] != $port } {
      lappend nets $net
    }
  }
  return $nets
}

set twins {}
foreach net [tree_cell_nets clk_core] {
  set driver [driver_iterm $net]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set sinks   {}
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    if { [$cell findITerm Y] != "NULL" && [[$cell findITerm Y] getNet] == "NULL" } {
      continue
    }
    lassign [$cell getLocation] x y
    lappend sinks [list $iterm $x $y]
    set pin [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
    set slowest [expr { max($slowest, [get_property $pin slew_max]) }]
  }
  if { [llength $sinks] > 1 && $slowest > $::env(CLOCK_TWIN_SLEW) } {
    lappend twins [list $net $driver $sinks $slowest]
  }
}

set twin_count 0
set twin_nets  {}
foreach entry $twins {
  lassign $entry net driver sinks slowest
  set buffer [$driver getInst]
  set marked [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  lassign [two_groups $sinks] stay move
  set moved {}
  foreach sink $move {
    set cell [[lindex $sink 0] getInst]
    set cell_marked [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    [lindex $sink 0] disconnect
    lappend moved [list [lindex $sink 0] $cell $cell_marked]
  }
  lassign [sink_centre $move] x y
  set twin_net [tree_buffer [$buffer getMaster] "clktwin_$twin_count" [clock_input $buffer] \
                  [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  foreach item $moved {
    lassign $item iterm cell cell_marked
    $iterm connect $twin_net
    $cell setDoNotTouch $cell_marked
  }
  $buffer setLocation {*}[sink_centre $stay]
  $buffer setDoNotTouch $marked
  [[ord::get_db_block] findInst "clktwin_$twin_count"] setDoNotTouch $marked
  lappend twin_nets $net $twin_net
  utl::info FLW 954 [format "Tree net %s read %.1f ps at %d tree cells; twin clktwin_%d takes %d of them." \
    [$net getName] $slowest [llength $sinks] $twin_count [llength $move]]
  incr twin_count
}
estimate_parasitics -placement
set twin_slew 0.0
foreach net $twin_nets {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set twin_slew [expr { max($twin_slew, [get_property $pin slew_max]) }]
    }
  }
}
set leaves [leaf_arrivals clk_core]
utl::info FLW 953 [format "%d tree nets over %s ps took a twin; their loads now read %.1f ps at most; core tree %s." \
  [llength $twins] $::env(CLOCK_TWIN_SLEW) $twin_slew [spread_line $leaves]]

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
  return [tree_buffer $::buffer_master $name $input $x $y]
}

# Clock pins of each macro, by bank column, and each column's centre
set core_box [$block getCoreArea]
set middle_y [expr { double([$core_box yMin] + [$core_box yMax]) / 2 / $dbu }]
set columns  [dict create]
foreach iterm $::macro_clock_iterms {
  set macro [$iterm getInst]
  if { ![regexp {bank[^0-9]*([0-9]+)} [$macro getName] -> bank] } {
    utl::error FLW 983 "Cannot tell the bank of macro [$macro getName]."
  }
  dict lappend columns $bank $iterm
}
set column_x [dict create]
dict for {bank iterms} $columns {
  set macros [lsort -unique [lmap iterm $iterms {$iterm getInst}]]
  set x_sum 0.0
  foreach macro $macros {
    set box   [$macro getBBox]
    set x_sum [expr { $x_sum + double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  }
  dict set column_x $bank [expr { $x_sum / [llength $macros] }]
}

# Trunk buffer on the port net, midway between the outer columns at the
# core's middle height. Beside the root buffer, as up to closure11, it drove
# the west column over 63 um of wire, and that column buffer's input read
# 81.0 ps after routing, over the clock-path limit.
set root_inst NULL
foreach iterm [[$block findNet clk_core] getITerms] {
  if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set root_inst [$iterm getInst]
  }
}
if { $root_inst == "NULL" } {
  utl::error FLW 982 "No root buffer on clk_core."
}
set trunk_x [expr { ([tcl::mathfunc::min {*}[dict values $column_x]] + \
                     [tcl::mathfunc::max {*}[dict values $column_x]]) / 2 }]
set trunk [clock_buffer macro_trunk [$block findNet clk_core] $trunk_x $middle_y]

set tap_plan  [dict create]
set tap_count 0
dict for {bank iterms} $columns {
  set pins_of [dict create]
  foreach iterm $iterms {
    dict lappend pins_of [$iterm getInst] $iterm
  }
  set column_net [clock_buffer macro_column_$bank $trunk [dict get $column_x $bank] $middle_y]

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
