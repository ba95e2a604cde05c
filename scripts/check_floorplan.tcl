# ==============================================================================
# check_floorplan.tcl
# Floorplan, scan and layer targets on a placed database
# ==============================================================================

namespace eval check_floorplan {
  variable failed 0
  variable passed 0
  variable listed [expr {[info exists ::env(CHECK_LIST_LIMIT)] ? $::env(CHECK_LIST_LIMIT) : 20}]
}

proc check_floorplan::result {name problems summary} {
  variable failed
  variable passed
  variable listed
  if {[llength $problems] == 0} {
    incr passed
    puts [format "PASS  %-14s %s" $name $summary]
    return
  }
  incr failed
  puts [format "FAIL  %-14s %d found: %s" $name [llength $problems] $summary]
  foreach problem [lrange $problems 0 [expr {$listed - 1}]] {
    puts "        $problem"
  }
  if {[llength $problems] > $listed} {
    puts "        and [expr {[llength $problems] - $listed}] more"
  }
}

proc check_floorplan::micron {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc check_floorplan::overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc check_floorplan::rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc check_floorplan::box {object} {
  return [check_floorplan::rect [$object getBBox]]
}

proc check_floorplan::signal_terms {master direction} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend terms $mterm }
  }
  return $terms
}

# A buffer or inverter has one signal input and one signal output and holds
# no state. The scan paths may pass through such cells.
proc check_floorplan::is_repeater {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC)} [$master getName]]} { return 0 }
  return [expr {[llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
}

proc check_floorplan::output_net {inst} {
  set mterm [lindex [signal_terms [$inst getMaster] OUTPUT] 0]
  if {$mterm eq ""} { return "" }
  set net [[$inst findITerm [$mterm getName]] getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# ------------------------------------------------------------------------------
# Database and flow settings
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "FAIL  database       no block loaded: run openroad -no_init -exit -db PLACED.odb scripts/check_floorplan.tcl"
  exit 1
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [check_floorplan::rect [$block getDieArea]]
set core [check_floorplan::rect [$block getCoreArea]]

# CHECK_SETTINGS is a file of 'NAME: value' lines, as the flow's print-NAME
# targets write them.
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}]
set settings {}
set setting_errors {}
if {$settings_file eq "" || ![file exists $settings_file]} {
  lappend setting_errors "no flow settings file (CHECK_SETTINGS='$settings_file')"
} else {
  set stream [open $settings_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^([A-Z0-9_]+):\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[string trim $line] ne ""} {
      lappend setting_errors "unparsed settings line: $line"
    }
  }
  close $stream
}
foreach name {FLOORPLAN_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y DIE_AREA CORE_AREA} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    lappend setting_errors "$name is not set"
  }
}
check_floorplan::result settings $setting_errors "the flow settings that these targets bind are all given"

proc check_floorplan::setting {name} {
  upvar #0 settings settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is fixed at the RTL freeze: the database holds the DIE_AREA and
# CORE_AREA of the settings, and the die is a 2:1 rectangle, long side east-west.
set outline_errors {}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set given [check_floorplan::setting $name]
  if {[llength $given] != 4 || ![string is list $given]} {
    lappend outline_errors "$name is '$given', not four numbers"
    continue
  }
  foreach expected $given measured $box {
    if {![string is double -strict $expected] || round($expected * $dbu) != $measured} {
      lappend outline_errors [format "%s is {%s}, the database holds {%s}" $name $given \
          [lmap value $box {check_floorplan::micron $value}]]
      break
    }
  }
}
lassign $die ox1 oy1 ox2 oy2
set die_width  [expr {double($ox2 - $ox1) / $dbu}]
set die_height [expr {double($oy2 - $oy1) / $dbu}]
set aspect     [expr {$die_width / $die_height}]
if {$aspect < 1.99 || $aspect > 2.01} {
  lappend outline_errors [format "die %.3f x %.3f um is %.4f:1, not 2:1" $die_width $die_height $aspect]
}
check_floorplan::result outline $outline_errors \
    [format "die %.3f x %.3f um, %.1f um2, %.4f:1" $die_width $die_height [expr {$die_width * $die_height}] $aspect]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The starting utilization counts logic cells and macros over the core area.
# Taps, end caps, fill and decaps are left out, since the floorplan adds them.
set target_utilization 53.0
set utilization_tolerance 2.0

set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
             || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
lassign $core cx1 cy1 cx2 cy2
set core_area [expr {double($cx2 - $cx1) * ($cy2 - $cy1)}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]

set utilization_errors {}
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  lappend utilization_errors [format "measured %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      $utilization [expr {$logic_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
}
set setting [check_floorplan::setting FLOORPLAN_UTILIZATION]
if {$setting ne "" && (![string is double -strict $setting] || $setting != $target_utilization)} {
  lappend utilization_errors "FLOORPLAN_UTILIZATION is $setting, not $target_utilization"
}
check_floorplan::result utilization $utilization_errors \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]

# ------------------------------------------------------------------------------
# Macro halos and channel blockages
# ------------------------------------------------------------------------------

set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set rows {}
foreach row [$block getRows] { lappend rows [check_floorplan::box $row] }
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft_blockages [check_floorplan::rect [$blockage getBBox]] }
}

set halo_errors {}
set blockage_errors {}
foreach inst $macros {
  set name [$inst getName]
  lassign [check_floorplan::box $inst] x1 y1 x2 y2
  set keep_out [list [expr {$x1 - $halo + 1}] [expr {$y1 - $halo + 1}] [expr {$x2 + $halo - 1}] [expr {$y2 + $halo - 1}]]
  foreach row $rows {
    if {[check_floorplan::overlaps $row $keep_out]} {
      lappend halo_errors "$name: a placement row lies within 2 um of it"
      break
    }
  }

  # The pin edge is the side that the signal pins touch.
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [check_floorplan::box $iterm] px1 py1 px2 py2
    if {$pin_box eq ""} {
      set pin_box [list $px1 $py1 $px2 $py2]
    } else {
      lassign $pin_box bx1 by1 bx2 by2
      set pin_box [list [expr {min($bx1, $px1)}] [expr {min($by1, $py1)}] [expr {max($bx2, $px2)}] [expr {max($by2, $py2)}]]
    }
  }
  lassign $pin_box px1 py1 px2 py2
  set reach [expr {round(7.0 * $dbu)}]
  if {$px1 == $x1} {
    set channel [list [expr {$x1 - $reach}] $y1 $x1 $y2]
  } elseif {$px2 == $x2} {
    set channel [list $x2 $y1 [expr {$x2 + $reach}] $y2]
  } elseif {$py1 == $y1} {
    set channel [list $x1 [expr {$y1 - $reach}] $x2 $y1]
  } else {
    set channel [list $x1 $y2 $x2 [expr {$y2 + $reach}]]
  }
  set covered 0
  foreach blockage $soft_blockages {
    if {[check_floorplan::overlaps $blockage $channel]} { set covered 1; break }
  }
  if {!$covered} {
    lappend blockage_errors "$name: no soft placement blockage in the 7 um beside its pin edge"
  }
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  set value [check_floorplan::setting $name]
  if {$value ne "" && (![string is double -strict $value] || $value < 2.0)} {
    lappend halo_errors "$name is $value, under 2 um"
  }
}
if {[llength $macros] == 0} {
  lappend halo_errors "the database holds no macro"
}
check_floorplan::result halos $halo_errors "no placement row within 2 um of a macro"
check_floorplan::result channel_blocks $blockage_errors "a soft placement blockage beside every macro pin edge"

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set sides {
  west  {ev_*}
  east  {rate_* wt_*}
  north {ahb_* clk_* rst_*}
  south {scan_*}
}

lassign $die dx1 dy1 dx2 dy2
set pin_errors {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pin_count
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  if {$expected eq ""} {
    lappend pin_errors "$name belongs to no interface with an assigned edge"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= $dx1} { lappend placed west }
      if {[$box xMax] >= $dx2} { lappend placed east }
      if {[$box yMin] <= $dy1} { lappend placed south }
      if {[$box yMax] >= $dy2} { lappend placed north }
    }
  }
  if {[llength $placed] == 0} {
    lappend pin_errors "$name is not placed on the die edge"
  } elseif {$expected ni $placed || [llength [lsort -unique $placed]] > 1} {
    lappend pin_errors "$name is on the [join [lsort -unique $placed] /] edge, expected $expected"
  }
}
if {$pin_count == 0} {
  lappend pin_errors "the block has no signal pin"
}
check_floorplan::result pin_sides $pin_errors "$pin_count pins on the edge of their interface"

# ------------------------------------------------------------------------------
# Macro banks, roles and orientations
# ------------------------------------------------------------------------------

# Four banks stand west to east. Record macros sit in the north row and
# history macros in the south row. Within each pair the west macro is
# mirrored so that both pin edges face the channel between them, and the
# south row is flipped so that its read data pins face the middle band.
set orientations {
  record,west  MY
  record,east  R0
  history,west R180
  history,east MX
}

set macro_errors {}
lassign $core cx1 cy1 cx2 cy2
set middle [expr {($cy1 + $cy2) / 2}]
set rows_by_role {record {} history {}}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp -nocase {record} $name]} {
    set role record
  } elseif {[regexp -nocase {hist} $name]} {
    set role history
  } else {
    lappend macro_errors "$name: its name tells neither record nor history"
    continue
  }
  lassign [check_floorplan::box $inst] x1 y1 x2 y2
  set row [expr {($y1 + $y2) / 2 > $middle ? "north" : "south"}]
  set expected_row [expr {$role eq "record" ? "north" : "south"}]
  if {$row ne $expected_row} {
    lappend macro_errors "$name: a $role macro in the $row row, expected $expected_row"
  }
  dict lappend rows_by_role $role [list [expr {($x1 + $x2) / 2}] $inst]
}

dict for {role entries} $rows_by_role {
  if {[llength $entries] != 8} {
    lappend macro_errors "[llength $entries] $role macros, expected 8 (two in each of four banks)"
    continue
  }
  set ordered [lsort -integer -index 0 $entries]
  for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $ordered $index 1]
    set bank [expr {$index / 2}]
    set place [expr {$index % 2 == 0 ? "west" : "east"}]
    set expected [dict get $orientations $role,$place]
    if {[$inst getOrient] ne $expected} {
      lappend macro_errors "[$inst getName]: $role $place of bank $bank is [$inst getOrient], expected $expected"
    }
    if {[regexp -nocase {bank[^0-9]*([0-9]+)} [$inst getName] -> named_bank] && $named_bank != $bank} {
      lappend macro_errors "[$inst getName]: placed as bank $bank, named as bank $named_bank"
    }
  }
}
check_floorplan::result macro_layout $macro_errors "16 macros in four banks with the orientation of their role and place"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_flops {}
set other_flops {}
set latches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops $inst 1
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend other_flops "[$inst getName] ($master)"
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    dict set latches $inst 1
  }
}
set flop_errors $other_flops
if {[dict size $scan_flops] == 0} {
  lappend flop_errors "the database holds no scan flop"
}
check_floorplan::result scan_flops $flop_errors "[dict size $scan_flops] flops, every one a scan flop"

# Each chain is followed from its scan_in port through repeaters and lockup
# latches to the next scan input pin, until it reaches a scan_out port.
proc check_floorplan::next_stops {net} {
  upvar #0 latches latches
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[dict exists $latches $inst] && $pin eq "D"} {
        set next [check_floorplan::output_net $inst]
        if {$next ne ""} { lappend pending $next }
      } elseif {[check_floorplan::is_repeater $master]} {
        set next [check_floorplan::output_net $inst]
        if {$next ne ""} { lappend pending $next }
      }
    }
  }
  return $stops
}

set chain_errors {}
set chain_lengths {}
set chained {}
set stitched 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || $port eq ""} {
    lappend chain_errors "scan_in\[$index\] does not exist"
    continue
  }
  set net [$port getNet]
  set length 0
  set label "scan_in\[$index\]"
  while 1 {
    if {$net eq "NULL" || $net eq ""} {
      lappend chain_errors "chain $index ends open after $label"
      break
    }
    set stops [check_floorplan::next_stops $net]
    if {[llength $stops] == 0} {
      if {$length == 0} {
        lappend chain_errors "scan_in\[$index\] reaches no scan flop"
      } else {
        lappend chain_errors "chain $index ends after $label without reaching a scan_out port"
      }
      break
    }
    if {[llength $stops] > 1} {
      lappend chain_errors "chain $index forks after $label into [llength $stops] branches"
      break
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      if {$stop ne "scan_out\[$index\]"} {
        lappend chain_errors "chain $index from scan_in\[$index\] ends at $stop"
      }
      lappend chain_lengths $length
      break
    }
    if {[dict exists $chained $stop]} {
      lappend chain_errors "chain $index passes [$stop getName] a second time"
      break
    }
    dict set chained $stop $index
    incr length
    set stitched 1
    set label [$stop getName]
    set net [check_floorplan::output_net $stop]
  }
}

if {!$stitched} {
  set chain_errors [list "not yet stitched: no scan_in port reaches any of the [dict size $scan_flops] scan flops"]
} else {
  set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
  if {$unchained > 0} {
    lappend chain_errors "$unchained scan flops are on no chain"
  }
  if {[llength $chain_lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set longest  [tcl::mathfunc::max {*}$chain_lengths]
    if {$longest - $shortest > 1} {
      lappend chain_errors "chains hold $shortest to $longest flops, more than one apart"
    }
  }
}
check_floorplan::result scan_chains $chain_errors "[llength $chain_lengths] of 16 chains from scan_in to scan_out, balanced within one flop"

# Every scan enable pin hangs on the scan_en tree of buffers.
set enable_errors {}
set enable_nets {}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || $port eq ""} {
  lappend enable_errors "the block has no scan_en port"
} else {
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || $net eq "" || [dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[check_floorplan::is_repeater $master] && ![regexp {^(INV|CKINV)} [$master getName]]} {
        lappend pending [check_floorplan::output_net [$iterm getInst]]
      }
    }
  }
  dict for {inst unused} $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || $net eq "" || ![dict exists $enable_nets [$net getName]]} {
      lappend enable_errors "[$inst getName]/SE is not driven from scan_en"
    }
  }
}
check_floorplan::result scan_enable $enable_errors "every scan enable pin is driven from scan_en"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Signals route on M1 to M7. M8 and M9 carry the supply mesh alone.
set top_signal [$tech findLayer M7]
set top_level  [$top_signal getRoutingLevel]

set layer_errors {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set value [check_floorplan::setting $name]
  if {$value eq ""} continue
  set layer [$tech findLayer $value]
  if {$layer eq "NULL" || $layer eq ""} {
    lappend layer_errors "$name is $value, which the technology does not have"
  } elseif {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    lappend layer_errors "$name is $value, outside M1 to M7"
  }
}
if {[check_floorplan::setting MAX_ROUTING_LAYER] ni {"" M7}} {
  lappend layer_errors "MAX_ROUTING_LAYER is [check_floorplan::setting MAX_ROUTING_LAYER], not M7"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_errors "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$sbox getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        if {$supply} {
          dict set supply_layers [$layer getName] 1
        } else {
          dict set signal_above [$net getName] [$layer getName]
        }
      }
    }
  }
}
if {[info exists signal_above]} {
  dict for {net layer} $signal_above {
    lappend layer_errors "signal net $net has special wiring on $layer"
  }
}
foreach name {M8 M9} {
  if {![dict exists $supply_layers $name]} {
    lappend layer_errors "no supply wiring on $name"
  }
}
check_floorplan::result layers $layer_errors "signal pins and settings within M1 to M7, M8 and M9 for the supply mesh alone"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "check_floorplan: $check_floorplan::failed of [expr {$check_floorplan::passed + $check_floorplan::failed}] items failed"
exit [expr {$check_floorplan::failed > 0}]
