# ==============================================================================
# pin_swap.tcl
# Two input pins of one cell swapped
# ==============================================================================

read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]
set inst  [$block findInst $::env(ECO_INSTANCE)]
if { $inst eq "NULL" } {
  utl::error FLW 920 "No instance $::env(ECO_INSTANCE)."
}

lassign $::env(ECO_PINS) first_pin second_pin
set first  [$inst findITerm $first_pin]
set second [$inst findITerm $second_pin]
if { $first eq "NULL" || $second eq "NULL" } {
  utl::error FLW 921 "[$inst getName] has no pins $first_pin and $second_pin."
}
set first_net  [$first getNet]
set second_net [$second getNet]
if { $first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net } {
  utl::error FLW 922 "Pins $first_pin and $second_pin of [$inst getName] are not on two nets."
}

# Only the connections change; the old wires stay until the route stage
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
utl::info FLW 923 "[$inst getName] ([[$inst getMaster] getName]): $first_pin on [$second_net getName], $second_pin on [$first_net getName]."

set stream [open $::env(ECO_NETS) w]
puts $stream [$first_net getName]
puts $stream [$second_net getName]
close $stream

write_db $::env(ECO_PATCHED_ODB)
