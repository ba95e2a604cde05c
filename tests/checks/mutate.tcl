# ==============================================================================
# mutate.tcl
# One planted fault in a copy of the placed database
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

proc expect {item text} {
  puts "EXPECT $item|$text"
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  if {[llength $found] < 2} { error "the database holds fewer than two macros" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend found $inst }
  }
  if {[llength $found] == 0} { error "the database holds no scan flop" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch $fault {
  macro_outside {
    set inst [lindex [macros] 0]
    set core [$block getCoreArea]
    lassign [$inst getLocation] x y
    move $inst [expr {[$core xMax] - [[$inst getMaster] getWidth] / 2}] $y
    expect macro_core "[$inst getName] at"
  }
  macro_off_grid {
    set inst [lindex [macros] 0]
    lassign [$inst getLocation] x y
    move $inst $x [expr {$y + round(0.012 * $dbu)}]
    expect macro_grid "[$inst getName]/"
  }
  macro_overlap {
    lassign [macros] first second
    lassign [$first getLocation] x y
    move $second [expr {$x + round(1.0 * $dbu)}] $y
    expect macro_overlap "[$second getName]"
  }
  macro_unfixed {
    set inst [lindex [macros] 0]
    $inst setPlacementStatus PLACED
    expect macro_fixed "[$inst getName] is PLACED"
  }
  macro_off_supply {
    set inst [lindex [macros] 0]
    set net [[$inst findITerm VDD] getNet]
    set box [$inst getBBox]
    set removed 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] <= [$box xMax] && [$box xMin] <= [$sbox xMax] &&
            [$sbox yMin] <= [$box yMax] && [$box yMin] <= [$sbox yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    if {$removed == 0} { error "no grid shape of [$net getName] lies over [$inst getName]" }
    expect macro_supply "[$inst getName]/VDD touches no"
  }
  supply_open {
    set found ""
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm VDD]
      if {![[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set found $inst
        break
      }
    }
    if {$found eq ""} { error "no cell has a connected VDD pin" }
    [$inst findITerm VDD] disconnect
    expect supply "[$inst getName]/VDD is unconnected"
  }
  utilization {
    set best ""
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE" || ![regexp {^BUF} [$master getName]]} continue
        if {$best eq "" || [$master getWidth] > [$best getWidth]} { set best $master }
      }
    }
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set missing [expr {0.63 * $core_area - $area}]
    set count [expr {max(1, int(ceil($missing / ([$best getWidth] * double([$best getHeight])))))}]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $best "check_filler_$index"
    }
    expect utilization "measured"
  }
  halo_row {
    set inst [lindex [macros] 0]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set box [$inst getBBox]
    odb::dbRow_create $block check_row $site [$box xMin] [$box yMax] R0 HORIZONTAL 10 [$site getWidth]
    expect halos "[$inst getName]: a placement row"
  }
  no_blockages {
    set removed 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
      }
    }
    if {$removed == 0} { error "the database holds no soft blockage to remove" }
    expect channel_blocks "[[lindex [macros] 0] getName]: no soft placement blockage"
  }
  pin_side {
    set bterm [$block findBTerm ev_valid]
    set die [$block getDieArea]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set height [expr {[$box yMax] - [$box yMin]}]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set y [$box yMin]
      }
      odb::dbBPin_destroy $bpin
    }
    if {$layer eq ""} { error "ev_valid has no placed pin" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
    expect pin_sides "ev_valid is on the east edge"
  }
  pin_layer {
    set bterm [$block findBTerm ahb_hsel]
    set high [$tech findLayer M8]
    set moved 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $high {*}$rect
      $bpin setPlacementStatus PLACED
      incr moved
    }
    if {$moved == 0} { error "ahb_hsel has no placed pin" }
    expect layers "pin ahb_hsel is on M8"
  }
  orientation {
    foreach inst [macros] {
      if {[regexp -nocase record [$inst getName]]} break
    }
    set turned [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    $inst setPlacementStatus $status
    expect macro_layout "[$inst getName]: record"
  }
  plain_flop {
    set plain ""
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[string match DFFHQNx1_ASAP7_75t_* [$master getName]]} { set plain $master }
      }
    }
    if {$plain eq ""} { error "no DFFHQNx1 master in the database" }
    odb::dbInst_create $block $plain check_plain_flop
    expect scan_flops "check_plain_flop"
  }
  chain_break {
    set net [[$block findBTerm "scan_in\[5\]"] getNet]
    set found ""
    set pending [list $net]
    while {$found eq "" && [llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { set found $iterm; break }
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
        }
        if {[llength $outputs] == 1 && [llength [$inst getITerms]] <= 4} { lappend pending {*}$outputs }
      }
    }
    if {$found eq ""} { error "scan_in\[5\] reaches no scan input: the database is not stitched" }
    $found disconnect
    expect scan_chains "scan_in\[5\] reaches no scan flop"
  }
  unstitched {
    foreach inst [scan_flops] { [$inst findITerm SI] disconnect }
    expect scan_chains "not yet stitched"
  }
  scan_enable {
    set inst [lindex [scan_flops] 0]
    [$inst findITerm SE] disconnect
    expect scan_enable "[$inst getName]/SE is not driven"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(MUTATED_ODB)
