# ==============================================================================
# handoff_lef.tcl
# Abstract view of the block
# ==============================================================================

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layers above the signal routing
# ------------------------------------------------------------------------------

set top [[$tech findLayer $::env(HANDOFF_MAX_ROUTING_LAYER)] getRoutingLevel]
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
    lappend open [$layer getName]
  }
}

# Those layers carry the supply mesh alone, which the check below proves
# before they are opened to the chip's routing.
set supplies {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$net getName] {}
    set pinned {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pinned [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $open} continue
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $pinned} { dict lappend supplies [$net getName] $shape }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] in $open} {
      error "signal net [$net getName] is routed on [[$decoder getLayer] getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Abstract with the supply mesh as pin shapes
# ------------------------------------------------------------------------------

# The bloated abstract blocks every layer that holds a shape, the supply-only
# layers too. Their blockage is dropped and every supply stripe on them goes
# into its pin, so the chip can route across the gaps but not over a stripe.
set written $::env(HANDOFF_LEF).written
write_abstract_lef -bloat_occupied_layers $written
set stream [open $written]
set lines [split [string trimright [read $stream]] \n]
close $stream
file delete $written

set result {}
set section ""
set pin ""
set skip 0
set dropped 0
set added {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set pin [lindex $words 1] }
    OBS   { set section obs }
    PORT  { set section port }
    LAYER { set skip [expr {$section eq "obs" && [lindex $words 1] in $open}] }
    END {
      if {[llength $words] == 1} {
        if {$section eq "port" && [dict exists $supplies $pin] && $pin ni $added} {
          lappend added $pin
          set layer ""
          foreach shape [lsort -index 0 [dict get $supplies $pin]] {
            lassign $shape name x0 y0 x1 y1
            if {$name ne $layer} {
              lappend result "      LAYER $name ;"
              set layer $name
            }
            lappend result [format "        RECT  %g %g %g %g ;" \
              [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
              [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
          }
        }
        set section ""
        set skip 0
      }
    }
  }
  if {$skip} {
    incr dropped
    continue
  }
  lappend result $line
}

dict for {name shapes} $supplies {
  if {[llength $shapes] && $name ni $added} { error "the abstract has no pin $name for its stripes" }
}

set stream [open $::env(HANDOFF_LEF) w]
puts $stream [join $result \n]
close $stream
puts "layers opened to the chip: $open, $dropped blockage lines dropped"
dict for {name shapes} $supplies {
  puts "$name: [llength $shapes] stripes added to the pin"
}
