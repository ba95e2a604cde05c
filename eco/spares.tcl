# ==============================================================================
# spares.tcl
# Maps new logic onto free spare cells
# ==============================================================================

# A spare is free while its output drives no net and each input is on its
# island's tie net. A gate of the change takes the free spare of the right
# master nearest to its target point, its inputs leave the tie net, and its
# output drives the net that the change names. No cell is added or moved.

namespace eval spares {
  variable taken [dict create]
  variable changed [dict create]
  variable mapped {}
}

proc spares::is_tie_net { net } {
  return [expr { $net ne "NULL" && [regexp {^spare_[0-9]+_tie_low$} [$net getName]] }]
}

proc spares::is_free { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net ne "NULL" } {
      return 0
    }
    if { [$iterm isInputSignal] && ![is_tie_net $net] } {
      return 0
    }
  }
  return 1
}

proc spares::nearest { pattern x y } {
  variable taken
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp {^spare_[0-9]+_[0-9]+$} $name] || [dict exists $taken $name] } {
      continue
    }
    if { ![regexp $pattern [[$inst getMaster] getName]] || ![is_free $inst] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc spares::touch { net } {
  variable changed
  if { $net ne "NULL" } {
    dict set changed [$net getName] $net
  }
}

# Moves one input pin to another net, or one load to a new driver's net
proc spares::reconnect { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# gate: a label, a master pattern, {pin net ...} for the inputs, the output
# pin and the output net. Inputs left out stay on the tie net.
proc spares::map { label pattern inputs output_pin output_net x y } {
  variable taken
  variable mapped
  set inst [nearest $pattern $x $y]
  if { $inst eq "" } {
    utl::error FLW 980 "No free spare cell of $pattern for $label."
  }
  dict set taken [$inst getName] 1
  dict for {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 981 "[$inst getName] has no pin $pin."
    }
    reconnect $iterm $net
  }
  [$inst findITerm $output_pin] connect $output_net
  touch $output_net
  lassign [$inst getLocation] ix iy
  lappend mapped [format "%-10s %-12s %-26s (%.2f, %.2f) um" $label [$inst getName] \
    [[$inst getMaster] getName] [expr { $ix / 1000.0 }] [expr { $iy / 1000.0 }]]
  return $inst
}
