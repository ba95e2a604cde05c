# ==============================================================================
# rc_lengths.tcl
# Wire that an estimate sees, per net and layer
# ==============================================================================

foreach name {RC_LENGTHS_LIBS RC_LENGTHS_ODB RC_LENGTHS_SDC RC_LENGTHS_SOURCE RC_LENGTHS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set source $::env(RC_LENGTHS_SOURCE)
if {$source ni {placement global_routing}} {
  error "RC_LENGTHS_SOURCE is $source, neither placement nor global_routing"
}
foreach file [concat $::env(RC_LENGTHS_LIBS) $::env(RC_LENGTHS_ODB) $::env(RC_LENGTHS_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

foreach lib $::env(RC_LENGTHS_LIBS) { read_liberty $lib }
read_db  $::env(RC_LENGTHS_ODB)
read_sdc $::env(RC_LENGTHS_SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(RC_LENGTHS_DIR)

# ------------------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------------------

# Each probe sets unit values (1 kohm and 1 fF per um or per cut) on the parts
# to be measured and zero on every other, so that the totals of a net in the
# probe's SPEF are the estimate's own length or via count.
proc probe {name} {
  estimate_parasitics -$::source -spef_file [file join $::env(RC_LENGTHS_DIR) $name.spef]
  puts "probe $name"
}

if {$source eq "placement"} {
  # Clock nets take twice the signal resistance, which tells the estimate's
  # class of each net.
  set_wire_rc -signal -resistance 1 -capacitance 1
  set_wire_rc -clock  -resistance 2 -capacitance 1
  probe length
  set_wire_rc -signal -h_resistance 1 -v_resistance 0 -h_capacitance 1 -v_capacitance 1
  set_wire_rc -clock  -h_resistance 1 -v_resistance 0 -h_capacitance 1 -v_capacitance 1
  probe horizontal
} else {
  if {![grt::have_routes]} { error "$::env(RC_LENGTHS_ODB) holds no global route" }
  set layers {}
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend layers [$layer getName]
      set upper [$layer getUpperLayer]
      lappend cuts [expr {$upper ne "NULL" && [$upper getType] eq "CUT" ? [$upper getName] : ""}]
    }
  }
  # Layer N carries the capacitance and the cut above it the resistance
  foreach layer $layers cut $cuts {
    foreach other $layers { set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer}] }
    foreach other $cuts {
      if {$other ne ""} { set_layer_rc -via $other -resistance [expr {$other eq $cut}] }
    }
    probe $layer
  }
}
