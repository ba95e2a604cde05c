# ==============================================================================
# scan_stitch.tcl
# Stitches the scan flops into 16 chains by placement
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops   {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk_core   { lappend core_flops $inst }
    clk_fabric { lappend fabric_flops $inst }
    default    { utl::error FLW 950 "[$inst getName] has no clock root on clk_core or clk_fabric." }
  }
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# Flops are cut into vertical strips from west to east, one strip a chain, and
# each strip is walked south to north. The fabric flops lie in the north-west
# corner, so they open chain 0, which passes to the core flops through one
# lockup latch.
proc by_x {a b} {
  set ax [lindex [$a getLocation] 0]
  set bx [lindex [$b getLocation] 0]
  expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : [string compare [$a getName] [$b getName]])}
}
proc by_y {a b} {
  set ay [lindex [$a getLocation] 1]
  set by [lindex [$b getLocation] 1]
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : [string compare [$a getName] [$b getName]])}
}

set total    [expr {[llength $core_flops] + [llength $fabric_flops]}]
set shortest [expr {$total / $chain_count}]
set longer   [expr {$total % $chain_count}]

set core_sorted [lsort -command by_x $core_flops]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$shortest + ($chain < $longer ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $fabric_flops]}]
  }
  set strip [lsort -command by_y [lrange $core_sorted $start [expr {$start + $length - 1}]]]
  if {$chain == 0} {
    set strip [concat [lsort -command by_y $fabric_flops] $strip]
  }
  lappend chains $strip
  incr start $length
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set lockups 0
set old_port_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_flop  ""
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_net_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  }

  foreach flop [lindex $chains $chain] {
    # A lockup latch, open while the launching clock is low, holds the data
    # for half a period where the chain passes from fabric to core flops.
    if {$previous_flop ne "" && [lsearch -exact $fabric_flops $previous_flop] >= 0 \
        && [lsearch -exact $fabric_flops $flop] < 0} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_net_$chain"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous_net
    set previous_net  [[$flop findITerm QN] getNet]
    set previous_flop $flop
  }

  # The RTL ties scan_out low, possibly through one net for all ports, so
  # each port gets a net of its own and the ties are removed below.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    lappend old_port_nets $old_net
    $port disconnect
  }
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $port connect $port_net
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous_net
  [$out_buffer findITerm Y] connect $port_net
  $out_buffer setLocation {*}[$previous_flop getLocation]
  $out_buffer setPlacementStatus PLACED
}

# Tie cells that now drive nothing
foreach net [lsort -unique $old_port_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

global_connect

utl::info FLW 951 "Stitched $total scan flops into $chain_count chains of $shortest to [expr {$shortest + ($longer > 0)}], with $lockups lockup latch."
