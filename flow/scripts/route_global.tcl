# ==============================================================================
# route_global.tcl
# Clock layers, root rule, clock leaves and repair margins ahead of routing
# ==============================================================================

set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Root wiring rule
# ------------------------------------------------------------------------------

# Double spacing on the clock layers, at the default width. The deck allows
# no width of an even multiple of the minimum on M4 to M7 and no bend, and the
# double-width roots of cts1 broke both (M5.W.3, M5.AUX.3, 12 Rect Only).
create_ndr -name clock_root_spacing -spacing {M5 0.048 M6 0.064 M7 0.064}

# Root nets run from each clock port to the first buffer and on to its loads
set block [ord::get_db_block]
set roots {}
foreach clock {clk_core clk_fabric} {
  lappend roots $clock
  foreach iterm [[$block findNet $clock] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend roots [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
  }
}
foreach net $roots {
  assign_ndr -ndr clock_root_spacing -net $net
}
utl::info FLW 970 "Root rule clock_root_spacing on [join $roots {, }]."

# ------------------------------------------------------------------------------
# Clock leaf drivers
# ------------------------------------------------------------------------------

# The tree builder left some leaf buffers beside their dummy loads, up to
# 120 um from their registers, and put registers up to 170 um apart on one
# leaf. Those registers saw a clock edge of up to 170 ps. On such a leaf the
# dummy loads go, and the registers of each tile of CLOCK_LEAF_TILE um get a
# buffer of their own at their centre, or the driver moves there when they
# all share one tile.
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr { $::env(CLOCK_LEAF_TILE) * $dbu }]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

set leaves {}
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
  if { $driver != "NULL" && $sinks != {} && $slowest > $::env(ROUTE_CLOCK_SLEW) } {
    lappend leaves [list $net $driver $sinks $dummies]
  }
}

set split 0
foreach leaf $leaves {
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
    continue
  }
  dict for {key members} $groups {
    lassign [centre $members] x y
    set name "clkleaf_$split"
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) \
      -load_pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/CLK"}] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    incr split
  }
}
detailed_placement
utl::info FLW 981 "[llength $leaves] clock leaves over $::env(ROUTE_CLOCK_SLEW) ps, $split tile buffers added."

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# The stage's own repair takes these. The routed wires of cts1 came out slower
# than their global route, with 70 pins over the slew limit and fast-corner
# hold 5.6 ps short at sign-off, so this stage repairs with margins of its own.
set ::env(SLEW_MARGIN)       $::env(ROUTE_SLEW_MARGIN)
set ::env(CAP_MARGIN)        $::env(ROUTE_SLEW_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
