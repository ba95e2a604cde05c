# ==============================================================================
# scan_replace.tcl
# Swaps every flip-flop for its scan twin by odb
# ==============================================================================

# scan_replace fails on this kit, and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name. DFFHQNxN and SDFHxN both
# drive QN with the inverted D, so the function is unchanged while SE is low.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "No scan_en net to drive the scan flops."
}

# Plain flops and anything that scan cannot serve
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[123]_} $master_name] } {
    lappend plain_flops $inst
  } elseif { [regexp {^(DFF|ASYNC|DHL|DLL)} $master_name] } {
    utl::error FLW 902 "[$inst getName] is a $master_name, which has no scan twin."
  }
}

# Rebuild each flop
foreach inst $plain_flops {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  regsub {^DFFHQN} $master_name SDFH scan_master_name
  set scan_master [$db findMaster $scan_master_name]

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Each flop shifts its own output until the chains are stitched
  [$scan_flop findITerm SI] connect [dict get $nets QN]
}

utl::info FLW 903 "Replaced [llength $plain_flops] flip-flops with scan flip-flops."
