# ==============================================================================
# wire_copy.tcl
# Spliced wires of the changed nets copied into the patched database
# ==============================================================================

# The patched database is kept and only the changed nets' wires are replaced.
# A database read back from the whole DEF compares clean as well, but it
# loses the bus order properties that write_verilog reads, and the guides.
read_db $::env(ECO_PATCHED_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set spliced [odb::dbDatabase_create]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  odb::read_lef $spliced $lef
}
odb::read_def [$spliced getTech] $::env(ECO_SPLICED_DEF)
set spliced_block [[$spliced getChip] getBlock]

# ------------------------------------------------------------------------------
# Wire copy
# ------------------------------------------------------------------------------

proc pins_of { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc layer_of { decoder } {
  set layer [$::tech findLayer [[$decoder getLayer] getName]]
  if { $layer eq "NULL" } {
    utl::error FLW 831 "Layer [[$decoder getLayer] getName] is not in the database."
  }
  return $layer
}

# Each opcode of the spliced wire is encoded again with the database's own
# layers and vias. Junctions are renumbered as the new wire is built.
# getRect has no Tcl binding, so the patches come from the DEF text, in the
# order that the DEF reader encoded them.
proc copy_wire { source target_net patches } {
  set wire [$target_net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  $target_net clearGuides
  set decoder  [odb::dbWireDecoder]
  set encoder  [odb::dbWireEncoder]
  set junction [dict create]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $target_net]
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    set id [$decoder getJunctionId]
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        $encoder newPath [layer_of $decoder] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junction [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_SHORT {
        $encoder newPathShort [dict get $junction [$decoder getJunctionValue]] [layer_of $decoder] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_VWIRE {
        $encoder newPathVirtualWire [dict get $junction [$decoder getJunctionValue]] [layer_of $decoder] [$decoder getWireType]
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junction $id [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        dict set junction $id [$encoder addPoint $x $y $ext]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$::tech findVia [[$decoder getTechVia] getName]]
        if { $via eq "NULL" } {
          utl::error FLW 832 "Via [[$decoder getTechVia] getName] is not in the database."
        }
        dict set junction $id [$encoder addTechVia $via]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$::block findVia [[$decoder getVia] getName]]
        if { $via eq "NULL" } {
          utl::error FLW 833 "Via [[$decoder getVia] getName] is not in the database."
        }
        dict set junction $id [$encoder addVia $via]
      } \
      $::odb::dbWireDecoder_RECT {
        if { [llength $patches] == 0 } {
          utl::error FLW 838 "Net [$target_net getName]: more patches in the wire than in the DEF."
        }
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
      } \
      $::odb::dbWireDecoder_ITERM - \
      $::odb::dbWireDecoder_BTERM {
      } \
      default {
        utl::error FLW 834 "Net [$target_net getName]: wire opcode $opcode (such as a wiring rule) is not copied."
      }
  }
  $encoder end
  if { [llength $patches] > 0 } {
    utl::error FLW 839 "Net [$target_net getName]: [llength $patches] patches of the DEF are not in the wire."
  }
}

# Patch rectangles of each changed net, from its statement in the DEF
proc read_patches { path names } {
  set patches [dict create]
  set stream  [open $path r]
  set current ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set current [expr { $name in $names ? $name : "" }]
      if { $current ne "" } {
        dict set patches $current {}
      }
    }
    if { $current ne "" } {
      foreach {- x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        dict lappend patches $current [list $x1 $y1 $x2 $y2]
      }
      if { [string match {*;} [string trim $line]] } {
        set current ""
      }
    }
  }
  close $stream
  return $patches
}

set stream [open $::env(ECO_NETS) r]
set names  {}
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if { $name ne "" } {
    lappend names $name
  }
}
close $stream
set patches [read_patches $::env(ECO_SPLICED_DEF) $names]

set copied 0
foreach name $names {
  set net    [$block findNet $name]
  set source [$spliced_block findNet $name]
  if { $net eq "NULL" || $source eq "NULL" || [$source getWire] eq "NULL" } {
    utl::error FLW 835 "Net $name is missing, or has no wire in the spliced DEF."
  }
  if { [pins_of $net] ne [pins_of $source] } {
    utl::error FLW 836 "Net $name connects other pins in the database than in the spliced DEF."
  }
  copy_wire [$source getWire] $net [dict get $patches $name]
  incr copied
}
utl::info FLW 837 "Copied the wires of $copied changed nets from the spliced DEF."

write_db $::env(ECO_ODB)
