# ==============================================================================
# spare_trial.tcl
# One spare input rewired, as a trial of the route
# ==============================================================================

# The free NAND2 nearest to the named register takes that register's output
# on its A input. Its own output stays free, so the function is unchanged,
# and exactly two nets change their connections: the island's tie net and
# the register's output net.
read_db $::env(ECO_START_ODB)
source [file dirname [info script]]/spares.tcl

set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if { [regexp $::env(TRIAL_REGISTER) [$inst getName]] } {
    set register $inst
  }
}
if { $register eq "" } {
  utl::error FLW 990 "No register matches $::env(TRIAL_REGISTER)."
}

set output [[$register findITerm QN] getNet]
lassign [$register getLocation] x y
set spare [spares::nearest {^NAND2} $x $y]
if { $spare eq "" } {
  utl::error FLW 991 "No free spare NAND2."
}
spares::reconnect [$spare findITerm A] $output

set changed [lsort [dict keys $spares::changed]]
set handle [open $::env(ECO_NETS) w]
puts $handle [join $changed "\n"]
close $handle

write_db $::env(ECO_EDITED_ODB)
utl::info FLW 992 "[$spare getName]/A now on [$output getName]; nets changed: [join $changed {, }]."
