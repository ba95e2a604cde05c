# ==============================================================================
# pin_swap.tcl
# Two input pins swapped on each named cell
# ==============================================================================

read_db $::env(ECO_START_ODB)

set block   [ord::get_db_block]
set changed {}
lassign $::env(ECO_PINS) first_pin second_pin

foreach name [regexp -all -inline {\S+} $::env(ECO_INSTANCES)] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 820 "No instance $name."
  }
  set first  [$inst findITerm $first_pin]
  set second [$inst findITerm $second_pin]
  if { $first eq "NULL" || $second eq "NULL" } {
    utl::error FLW 821 "$name has no pins $first_pin and $second_pin."
  }
  set first_net  [$first getNet]
  set second_net [$second getNet]
  if { $first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net } {
    utl::error FLW 822 "Pins $first_pin and $second_pin of $name are not on two nets."
  }

  # Only the connections change; the old wires stay until the route stage
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  utl::info FLW 823 "$name ([[$inst getMaster] getName]): $first_pin on [$second_net getName], $second_pin on [$first_net getName]."
  foreach net [list $first_net $second_net] {
    if { $net ni $changed } {
      lappend changed $net
    }
  }
}

set stream [open $::env(ECO_NETS) w]
foreach net $changed {
  puts $stream [$net getName]
}
close $stream

write_db $::env(ECO_PATCHED_ODB)
