# ==============================================================================
# rc_compare.tcl
# Wire parasitics and load slews of one estimate
# ==============================================================================

foreach name {RC_COMPARE_LIBS RC_COMPARE_ODB RC_COMPARE_SDC RC_COMPARE_SOURCE RC_COMPARE_SPEF RC_COMPARE_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set source $::env(RC_COMPARE_SOURCE)
set inputs [concat $::env(RC_COMPARE_LIBS) $::env(RC_COMPARE_ODB) $::env(RC_COMPARE_SDC)]
if {$source eq "extraction"} {
  lappend inputs $::env(RC_COMPARE_SPEF)
} elseif {$source in {placement global_routing}} {
  if {![info exists ::env(RC_COMPARE_RC)] || $::env(RC_COMPARE_RC) eq ""} { error "RC_COMPARE_RC is not set" }
  lappend inputs $::env(RC_COMPARE_RC)
} else {
  error "RC_COMPARE_SOURCE is $source, none of extraction, placement and global_routing"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

foreach lib $::env(RC_COMPARE_LIBS) { read_liberty $lib }
read_db  $::env(RC_COMPARE_ODB)
read_sdc $::env(RC_COMPARE_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$source eq "extraction"} {
  read_spef $::env(RC_COMPARE_SPEF)
} else {
  source $::env(RC_COMPARE_RC)
  if {[info exists ::env(RC_COMPARE_CLOCK_LAYER)] && $::env(RC_COMPARE_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(RC_COMPARE_CLOCK_LAYER)
  }
  if {$source eq "global_routing" && ![grt::have_routes]} {
    error "$::env(RC_COMPARE_ODB) holds no global route"
  }
  estimate_parasitics -$source -spef_file $::env(RC_COMPARE_SPEF)
}

# ------------------------------------------------------------------------------
# Load pins
# ------------------------------------------------------------------------------

# Slew is the worse edge at the load. Wire delay is the arrival at the load
# less the arrival at the driver, on the same edge, since a wire does not
# invert.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the session's time unit is not 1 ps" }

# Timing brought up to date ahead of the pin queries
report_checks -path_delay max -group_path_count 1 > /dev/null

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return $value
}

set stream [open $::env(RC_COMPARE_PINS).partial w]
puts $stream [join {net driver load slew rise fall} \t]
set block [ord::get_db_block]
set rows 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set driver_pin [get_pins $driver]
  set start(rise) [arrival $driver_pin rise]
  set start(fall) [arrival $driver_pin fall]
  foreach load $loads {
    set pin [get_pins $load]
    set row [list [$net getName] $driver $load [format %.2f [get_property $pin slew_max]]]
    foreach edge {rise fall} {
      set end [arrival $pin $edge]
      lappend row [expr {$end eq "" || $start($edge) eq "" ? "-" : [format %.3f [expr {$end - $start($edge)}]]}]
    }
    puts $stream [join $row \t]
    incr rows
  }
}
close $stream
file rename -force $::env(RC_COMPARE_PINS).partial $::env(RC_COMPARE_PINS)
puts "$rows load pins of $source"
