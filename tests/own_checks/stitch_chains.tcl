# ==============================================================================
# stitch_chains.tcl
# Scan chains stitched by name order on a synthesized database
# ==============================================================================

# This stands in for the flow's own stitching, so that the scan shift check
# can be run before the flow writes a stitched netlist.

set block [ord::get_db_block]
set db    [ord::get_db]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "none"}]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
if {[llength $scan_flops] == 0} {
  source $::env(SCAN_REPLACE)
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend scan_flops $inst }
  }
}
set scan_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $scan_flops]

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set per_chain [expr {([llength $scan_flops] + $chains - 1) / $chains}]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tie    [$db findMaster TIELOx1_ASAP7_75t_R]

if {$fault ne "unstitched"} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $scan_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The port's tie cell gives way to a buffer from the last flop
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $port_net
  }
}

# One flop of chain 5 that never shifts
if {$fault eq "scan_enable"} {
  set flop [lindex $scan_flops [expr {5 * $per_chain + $per_chain / 2}]]
  set low [odb::dbNet_create $block own_scan_enable_low]
  set tie_cell [odb::dbInst_create $block $tie own_scan_enable_tie]
  [$tie_cell findITerm L] connect $low
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $low
}

write_verilog $::env(STITCHED_NETLIST)
puts "stitched [llength $scan_flops] scan flops into $chains chains of up to $per_chain ($fault)"
