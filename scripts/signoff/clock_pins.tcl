# ==============================================================================
# clock_pins.tcl
# Clock arrival and slew at every clock-tree pin, one corner
# ==============================================================================

foreach name {OWN_LIBS OWN_SDC OWN_CSV OWN_LINKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "OWN_ERROR $name is not set"
    exit 2
  }
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "OWN_ERROR no block in the database"
  exit 2
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Corner, constraints and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

source $::env(OWN_LAYER_RC)
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
  puts "OWN_PARASITICS spef $::env(OWN_SPEF)"
} else {
  # Clock wires are estimated on M5, the lowest of their routing layers, as
  # the flow's clock tree stage does
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "OWN_PARASITICS estimated from placement, clock wires on M5"
}

# Properties are read only once the timing graph is built
report_worst_slack -max
set to_ps [expr {[sta::unit_scale time] / 1e-12}]

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Cells that pass the clock on, by master name. The kit has no clock mux, so
# the mux pattern covers a cell from another library. Any other cell that a
# clock net reaches is a sink, which is a register, a macro or an unknown
# sink that the checks stop on.
set tree_kinds {
  buffer   {^(BUF|HB|CKBUF)}
  inverter {^(INV|CKINV)}
  gate     {^ICG}
  mux      {^(CK)?MUX}
}

proc tree_kind {master} {
  foreach {kind pattern} $::tree_kinds {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return ""
}

proc timing_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "OWN_ERROR $name is not in the timing graph"
    exit 2
  }
  return $pin
}

# A value that the timer did not compute reads as none, so that the checks
# stop on it. An unset slew reads 0 and an unset arrival reads as infinite.
proc reading {value positive} {
  if {![string is double -strict $value]} {
    return none
  }
  set ps [expr {$value * $::to_ps}]
  if {abs($ps) > 1e6 || ($positive && $ps <= 0.0)} {
    return none
  }
  return [format %.3f $ps]
}

proc pin_row {stream clock iterm kind} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [timing_pin $name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  puts $stream [join [list $clock $name [[$inst getMaster] getName] $kind \
      [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double($y) / $::dbu}]] \
      [reading [get_property $pin arrival_max_rise] 0] [reading [get_property $pin slew_max] 1]] "\t"]
}

set stream [open $::env(OWN_CSV) w]
puts $stream [join {clock pin master kind x_um y_um arrival_ps slew_ps} "\t"]
set macro_pins {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pending {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      puts "OWN_ERROR clock $clock_name has a source that is not a port: [get_full_name $source]"
      exit 2
    }
    lappend pending [$bterm getNet]
  }
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set kind   [tree_kind [$master getName]]
      if {[$master isBlock]} {
        pin_row $stream $clock_name $iterm macro
        lappend macro_pins [list $clock_name "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {$kind ne ""} {
        pin_row $stream $clock_name $iterm $kind
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            pin_row $stream $clock_name $output $kind
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property [timing_pin "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
        pin_row $stream $clock_name $iterm register
      } else {
        pin_row $stream $clock_name $iterm other
      }
    }
  }
}
close $stream

# ------------------------------------------------------------------------------
# Flops around the macros
# ------------------------------------------------------------------------------

# A macro data pin belongs to the clock pin that has a timing arc to it, the
# setup and hold checks of an input or the clock-to-output arc of an output.
# Flops that launch into the macro are the register startpoints in the fan-in
# of its inputs. Flops that capture from it are the registers whose data pins
# are endpoints in the fan-out of its outputs.
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [tree_kind [[$inst getMaster] getName]] ne ""} continue
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [get_property [timing_pin $name] is_register_clock]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

set stream [open $::env(OWN_LINKS) w]
puts $stream [join {clock macro_pin side register_pin} "\t"]
foreach entry $macro_pins {
  lassign $entry clock_name name
  set clock_pin [timing_pin $name]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    if {[llength [get_timing_edges -from $clock_pin -to $pin]] == 0} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set launch  [expr {[llength $inputs]  ? [register_clock_pins [get_fanin -to $inputs -flat -startpoints_only]] : {}}]
  set capture [expr {[llength $outputs] ? [register_clock_pins [get_fanout -from $outputs -flat -endpoints_only]] : {}}]
  foreach {side registers} [list launch $launch capture $capture] {
    foreach register $registers {
      puts $stream [join [list $clock_name $name $side $register] "\t"]
    }
  }
  puts "OWN_LINKS $name: [llength $inputs] inputs, [llength $outputs] outputs, [llength $launch] launch and [llength $capture] capture flops"
}
close $stream
puts "OWN_DONE $::env(OWN_CSV)"
