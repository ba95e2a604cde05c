# ==============================================================================
# clock_pins.tcl
# Clock arrival and slew at every clock-tree pin, one corner
# ==============================================================================

foreach name {OWN_LIBS OWN_SDC OWN_CSV} {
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

# The walk passes through buffers, inverters and clock gates. Any other cell
# that a clock net reaches is a leaf: a register, a macro or a clock used as
# data.
set tree_cells {^(BUF|INV|HB|CKINV|CKBUF|ICG)}

proc pin_row {stream clock iterm kind} {
  upvar #0 to_ps to_ps dbu dbu
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "OWN_ERROR $name is not in the timing graph"
    exit 2
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set values {}
  foreach value [list $arrival $slew] {
    lappend values [expr {[string is double -strict $value] ? [format %.3f [expr {$value * $to_ps}]] : "none"}]
  }
  puts $stream [join [list $clock $name [[[$iterm getInst] getMaster] getName] $kind \
      [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] {*}$values] "\t"]
}

set stream [open $::env(OWN_CSV) w]
puts $stream [join {clock pin master kind x_um y_um arrival_ps slew_ps} "\t"]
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
      if {[$master isBlock]} {
        pin_row $stream $clock_name $iterm macro
      } elseif {[regexp $tree_cells [$master getName]]} {
        pin_row $stream $clock_name $iterm tree
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            pin_row $stream $clock_name $output tree
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
        pin_row $stream $clock_name $iterm register
      } else {
        pin_row $stream $clock_name $iterm other
      }
    }
  }
}
close $stream
puts "OWN_DONE $::env(OWN_CSV)"
