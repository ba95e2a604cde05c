# ==============================================================================
# netlist_dump.tcl
# Connectivity of a database as plain text
# ==============================================================================

# One line per instance pin and per port, with the net names as the database
# holds them:
#   inst NAME MASTER
#   pin  INSTANCE PIN DIRECTION NET
#   port NAME DIRECTION NET
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match "*SPACER" $type] || [string match "*WELLTAP" $type] || [string match "ENDCAP*" $type]} {
    continue
  }
  puts $out "inst [$inst getName] [$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}

close $out
