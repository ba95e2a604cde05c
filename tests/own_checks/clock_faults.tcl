# ==============================================================================
# clock_faults.tcl
# Clock-tree faults made on a copy of a database
# ==============================================================================

set block [ord::get_db_block]
set fault $::env(FAULT)

set macros {}
set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {$flop eq "" && [regexp {^DFF} [[$inst getMaster] getName]]} {
    set flop $inst
  }
}

switch $fault {
  clock_as_data {
    # An AND gate on a register's clock net, a sink of neither kind
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] own_clock_as_data]
    $gate setLocation {*}[$flop getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [[$flop findITerm CLK] getNet]
    set changed 1
  }
  macro_unlinked {
    # Every data pin of the macros left open, so no flop exchanges data
    set changed 0
    foreach macro $macros {
      foreach iterm [$macro getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"
            && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
          $iterm disconnect
          incr changed
        }
      }
    }
  }
  default {
    puts "OWN_ERROR unknown fault $fault"
    exit 2
  }
}
if {$flop eq "" || [llength $macros] == 0 || $changed == 0} {
  puts "OWN_ERROR the database has no register, macro or pin for $fault"
  exit 2
}
write_db $::env(FAULT_ODB)
puts "OWN_DONE $fault, $changed changes"
