# ==============================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode and corner, resolved
# ==============================================================================

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Mode constraints as sign-off reads them
# ------------------------------------------------------------------------------

# The mode's constraints take their port references from the built tree only
# when this flag is set.
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

set corner $::env(HANDOFF_CORNER)
puts "worst setup [format %.3f [worst_slack -max]] ps, hold [format %.3f [worst_slack -min]] ps at $corner"

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp -digits 3 $written
set stream [open $written]
set lines [split [string trimright [read $stream]] \n]
close $stream
file delete $written

# ------------------------------------------------------------------------------
# Port delays from the clock port
# ------------------------------------------------------------------------------

# A reference pin is a register clock pin inside the block, which a user of
# the block's Liberty view cannot name. The timer counts a maximum delay from
# the late clock arrival at that pin and a minimum delay from the early one.
# That arrival moves an input's data later and an output's required time
# later, so it is added to input delays and taken off output delays.
set reference {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set resolved {}
set arrivals {}
foreach line $lines {
  if {![regexp $reference $line -> direction value options name ports]} {
    lappend resolved $line
    continue
  }
  if {[regexp {(^| )-clock_fall( |$)} $options]} {
    error "a reference pin with -clock_fall is not resolved: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "reference pin $name is not found exactly once"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp "(^| )-${side}( |\$)" $options]} { lappend sides $side }
  }
  set split [expr {[llength $sides] == 0}]
  if {$split} { set sides {max min} }
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    dict set arrivals "$name $side" $arrival
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set flags [expr {$split ? "$options -$side" : $options}]
    lappend resolved [format "set_%s_delay %.3f %s%s" $direction $delay $flags $ports]
  }
}
dict for {key arrival} $arrivals {
  lassign $key name side
  puts [format "reference %s %s arrival %.3f ps at %s" $name $side $arrival $corner]
}

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

set problems {}
set delays 0
set clocks 0
foreach line $resolved {
  if {[regexp {^\s*(source|include)\s|get_pins|get_cells|get_nets|-reference_pin} $line]} {
    lappend problems $line
  }
  if {[regexp {^set_(input|output)_delay } $line]} { incr delays }
  if {[regexp {^create_clock } $line]} { incr clocks }
}
if {[llength $problems]} {
  error "[llength $problems] lines name the block's inside or another file, first: [lindex $problems 0]"
}
if {$clocks == 0 || $delays == 0} {
  error "$clocks clocks and $delays port delays written"
}

set header [list \
  "# Port delays of the $corner corner, counted from the clock edge at the clock" \
  "# port. Each holds the clock arrival at the register nearest the mean" \
  "# arrival, late for maximum and early for minimum delays."]
set stream [open $::env(HANDOFF_SDC) w]
puts $stream [join [concat [lrange $resolved 0 2] $header [lrange $resolved 3 end]] \n]
close $stream
puts "$clocks clocks and $delays port delays in $::env(HANDOFF_SDC)"
