# ==============================================================================
# eco2.tcl
# ECO 2 edits on spare cells of the routed database
# ==============================================================================

# The rate engine's cycle-16 select takes the trim only with a non-zero
# TRIM_FACTOR. The trim bit itself and its other loads stay as they are.
read_db $::env(ECO_START_ODB)
source [file dirname [info script]]/spares.tcl

set block [ord::get_db_block]

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_register { master } {
  return [expr { [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] || [$master isBlock] }]
}

proc is_repeater { master } {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# ------------------------------------------------------------------------------
# Endpoints of cycle 16
# ------------------------------------------------------------------------------

# The D pins of factor[8:0], step[23:0] and factor_decrease
set endpoints [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_rate_engine\.(factor\\?\[[0-9]+\\?\]|step\\?\[[0-9]+\\?\]|factor_decrease)\$} [$inst getName]] } {
    dict set endpoints "[$inst getName]/D" [$inst findITerm D]
  }
}
if { [dict size $endpoints] != 34 } {
  utl::error FLW 982 "Found [dict size $endpoints] cycle-16 endpoints, not 34."
}

# Registers that a cell's output reaches through logic
proc reached { start } {
  set found [dict create]
  set seen  [dict create]
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set inst  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        dict set found "port [$bterm getName]" 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set next [$load getInst]
        if { [is_register [$next getMaster]] } {
          dict set found "[$next getName]/[[$load getMTerm] getName]" 1
        } elseif { ![dict exists $seen [$next getName]] } {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

# ------------------------------------------------------------------------------
# Trim bit and its loads
# ------------------------------------------------------------------------------

# A scan flop drives QN, the inverse of the register's value. The trim's
# nets are followed through buffers and inverters, each with its polarity.
set trim_flop ""
foreach inst [$block getInsts] {
  if { [regexp {^u_rate_engine\.g_stage\\?\[16\\?\]\.trim\$} [$inst getName]] } {
    set trim_flop $inst
  }
}
if { $trim_flop eq "" } {
  utl::error FLW 983 "No trim register of cycle 16."
}
set trim_low [[$trim_flop findITerm QN] getNet]

set moved_high {}
set moved_low  {}
set kept       {}
set trim_high  ""
set queue [list [list $trim_low 0]]
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net high
  set queue [lrange $queue 1 end]
  if { $high && $trim_high eq "" } {
    set trim_high $net
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [is_repeater $master] } {
      lappend queue [list [[$inst findITerm Y] getNet] $high]
      continue
    }
    if { [regexp {^INV} [$master getName]] } {
      lappend queue [list [[$inst findITerm Y] getNet] [expr { !$high }]]
      continue
    }
    if { [is_register $master] } {
      lappend kept "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set inside 0
    set outside 0
    foreach target [reached $inst] {
      if { [dict exists $endpoints $target] } {
        incr inside
      } else {
        incr outside
      }
    }
    if { $inside > 0 && $outside > 0 } {
      utl::error FLW 984 "[$inst getName] feeds cycle 16 and other registers."
    }
    if { $inside == 0 } {
      lappend kept "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif { $high } {
      lappend moved_high $iterm
    } else {
      lappend moved_low $iterm
    }
  }
}
if { $trim_high eq "" || [llength $moved_high] + [llength $moved_low] == 0 } {
  utl::error FLW 985 "The trim reaches no cycle-16 endpoint."
}

# ------------------------------------------------------------------------------
# TRIM_FACTOR bits
# ------------------------------------------------------------------------------

# Each bit's inverse, on the net of its register's buffer tree nearest to
# the loads that move
set x_sum 0
set y_sum 0
foreach iterm [concat $moved_high $moved_low] {
  lassign [location [$iterm getInst]] x y
  incr x_sum $x
  incr y_sum $y
}
set target_x [expr { $x_sum / ([llength $moved_high] + [llength $moved_low]) }]
set target_y [expr { $y_sum / ([llength $moved_high] + [llength $moved_low]) }]

# Highest routing level of a net's wire
proc top_level { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set top    0
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set step   [odb::dbWirePathShape]
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $step] } {
      set shape [$step cget -shape]
      if { ![$shape isVia] } {
        set top [expr { max($top, [[$shape getTechLayer] getRoutingLevel]) }]
      }
    }
  }
  return $top
}

# A net whose old wire reaches above the change's route layers would change
# those layers when it is routed again, so such a net is tapped only where
# its tree offers no other
proc nearest_net { nets x y } {
  set best ""
  set best_distance 0
  foreach low {1 0} {
    foreach net $nets {
      if { $low && [top_level $net] > $::env(ECO_TOP_LEVEL) } {
        continue
      }
      foreach iterm [$net getITerms] {
        lassign [location [$iterm getInst]] px py
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
    if { $best ne "" } {
      return $best
    }
  }
  return $best
}

set factor_low [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^u_regs\.u_trim_factor\.data_out\\?\[([0-9])\\?\]\$} [$inst getName] -> bit] } {
    continue
  }
  set tree [list [[$inst findITerm QN] getNet]]
  for { set index 0 } { $index < [llength $tree] } { incr index } {
    foreach iterm [[lindex $tree $index] getITerms] {
      if { [$iterm isInputSignal] && [is_repeater [[$iterm getInst] getMaster]] } {
        lappend tree [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  dict set factor_low $bit [nearest_net $tree $target_x $target_y]
}
if { [dict size $factor_low] != 9 } {
  utl::error FLW 986 "Found [dict size $factor_low] TRIM_FACTOR registers, not 9."
}

# ------------------------------------------------------------------------------
# New logic on spares
# ------------------------------------------------------------------------------

# From the inverted bits, any_07 = (TRIM_FACTOR[7:0] != 0) by NAND, NOR and
# NAND, then forced_n = !(trim & (any_07 | TRIM_FACTOR[8])) by OAI21 and a
# buffer, and forced by an inverter. Every input of a used spare takes a signal: a cell
# with one input left on the tie net beside a signal pin left a short at its
# pins that the held route could not clear (base1, runs/eco2.rst).
proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
set any_01   [new_net eco2_factor_any_01]
set any_23   [new_net eco2_factor_any_23]
set any_45   [new_net eco2_factor_any_45]
set any_67   [new_net eco2_factor_any_67]
set none_03  [new_net eco2_factor_none_03]
set none_47  [new_net eco2_factor_none_47]
set any_07   [new_net eco2_factor_any_07]
set factor_8 [new_net eco2_factor_8]
set forced   [new_net eco2_trim_forced]
set select_n [new_net eco2_trim_select_n]
set forced_n [new_net eco2_trim_forced_n]

set f [lmap bit {0 1 2 3 4 5 6 7 8} { dict get $factor_low $bit }]
set nand {^NAND2}
set nor  {^NOR2}
set oai  {^OAI21}
set inv  {^INV}
set buf  {^BUF}

# Gates nearest the moved loads are mapped first, so that they take the
# nearest island
# The OAI21 alone drove the nine inverted loads at 338.6 ps of slew at SS
# on base1, against 320 ps, so the island's buffer takes them
spares::map forced_n $buf  [list A $select_n]                              Y $forced_n $target_x $target_y
spares::map forced   $inv  [list A $forced_n]                              Y $forced   $target_x $target_y
spares::map select_n $oai  [list A1 $any_07 A2 $factor_8 B $trim_high]     Y $select_n $target_x $target_y
spares::map factor_8 $inv  [list A [lindex $f 8]]                          Y $factor_8 $target_x $target_y
spares::map any_07   $nand [list A $none_03 B $none_47]                    Y $any_07   $target_x $target_y
spares::map none_03  $nor  [list A $any_01 B $any_23]                      Y $none_03  $target_x $target_y
spares::map none_47  $nor  [list A $any_45 B $any_67]                      Y $none_47  $target_x $target_y
spares::map any_01   $nand [list A [lindex $f 0] B [lindex $f 1]]          Y $any_01   $target_x $target_y
spares::map any_23   $nand [list A [lindex $f 2] B [lindex $f 3]]          Y $any_23   $target_x $target_y
spares::map any_45   $nand [list A [lindex $f 4] B [lindex $f 5]]          Y $any_45   $target_x $target_y
spares::map any_67   $nand [list A [lindex $f 6] B [lindex $f 7]]          Y $any_67   $target_x $target_y

# The select loads of cycle 16 move to the qualified trim
foreach iterm $moved_high {
  spares::reconnect $iterm $forced
}
foreach iterm $moved_low {
  spares::reconnect $iterm $forced_n
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set changed [lsort [dict keys $spares::changed]]
set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed "\n"]
close $handle

set handle [open $::env(ECO_ENDPOINTS) w]
puts $handle [join [lsort [dict keys $endpoints]] "\n"]
close $handle

set handle [open $::env(ECO_REPORT) w]
puts $handle "ECO 2 on spare cells"
puts $handle [format "trim register        %s" [$trim_flop getName]]
puts $handle [format "loads moved          %d to the qualified trim, %d to its inverse" \
  [llength $moved_high] [llength $moved_low]]
foreach iterm [concat $moved_high $moved_low] {
  puts $handle "  moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
foreach name $kept {
  puts $handle "  kept $name"
}
puts $handle [format "target point         (%.2f, %.2f) um" [expr { $target_x / 1000.0 }] [expr { $target_y / 1000.0 }]]
puts $handle "spare cells used      [llength $spares::mapped]"
foreach line $spares::mapped {
  puts $handle "  $line"
}
puts $handle "nets changed          [llength $changed]"
foreach name $changed {
  puts $handle "  changed $name"
}
puts $handle "endpoints             [dict size $endpoints]"
close $handle

write_db $::env(ECO_EDITED_ODB)
utl::info FLW 987 "ECO 2: [llength $spares::mapped] spare cells, [llength $changed] nets changed, [dict size $endpoints] endpoints."
