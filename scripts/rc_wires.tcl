# ==============================================================================
# rc_wires.tcl
# Routed wire length per layer of every net
# ==============================================================================

foreach name {RC_FIT_ODB RC_FIT_WIRES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file isfile $::env(RC_FIT_ODB)] || [file size $::env(RC_FIT_ODB)] == 0} {
  error "$::env(RC_FIT_ODB) is missing or empty"
}

read_db $::env(RC_FIT_ODB)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Routing layers and the cut layers above them
set layers {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getName]
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getType] eq "CUT"} { lappend cuts [$upper getName] }
  }
}

proc cut_of {via} {
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    set upper [$layer getUpperLayer]
    if {[$layer getType] eq "ROUTING" && $upper ne "NULL" && [$upper getType] eq "CUT"} {
      return [$upper getName]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# A via leaves the decoder on the layer it went to, at the same point, so the
# next point adds its length on that layer.
set decoder [odb::dbWireDecoder]
set stream  [open $::env(RC_FIT_WIRES).partial w]
puts $stream [join [concat net class pins $layers $cuts] \t]
set counted 0
set bare 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr bare
    continue
  }
  foreach name [concat $layers $cuts] { set amount($name) 0 }
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set amount($layer) [expr {$amount($layer) + $step}]
        }
        set last $point
      } \
      $odb::dbWireDecoder_VIA {
        incr amount([cut_of [$decoder getVia]])
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        incr amount([cut_of [$decoder getTechVia]])
        set layer [[$decoder getLayer] getName]
      }
  }
  set row [list [$net getName] [expr {$type eq "CLOCK" ? "clock" : "signal"}] [llength [$net getITerms]]]
  foreach name $layers { lappend row [format %.3f [expr {$amount($name) / $micron}]] }
  foreach name $cuts { lappend row $amount($name) }
  puts $stream [join $row \t]
  incr counted
}
close $stream
file rename -force $::env(RC_FIT_WIRES).partial $::env(RC_FIT_WIRES)
puts "$counted routed nets, $bare signal nets without wire"
