# ==============================================================================
# image.tcl
# Picture of the layout, coloured by unit
# ==============================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Colours
# ------------------------------------------------------------------------------

# The numbers are highlight groups of the layout viewer, whose colours are
# fixed. Yellow is left to the selection, which marks the clock root.
set units {
  u_ingress        11  teal
  u_regs           10  lime
  u_counters        3  magenta
  u_queue           2  cyan
  u_weight_lanes    8  orange
  u_rate_engine     0  green
  u_close_merge    12  pink
  g_bank[0]         7  blue
  g_bank[1]        15  turquoise
  g_bank[2]         6  darkmagenta
  g_bank[3]        13  brown
}
set clock_group    4
set clock_colour   red
set spare_group    9
set spare_colour   white
set tree_levels    2

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return $net
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Display controls act only inside the GUI, which runs offscreen here
set picture {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Physical/Tie high/low" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true

  # Cells and macros by unit
  foreach {unit group colour} $units {
    set unit_group($unit) $group
    set count($unit)      0
  }
  set count(clock_tree) 0
  set count(spares)     0
  set count(other)      0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [string map {\\ ""} [lindex [split $name .] 0]]
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK" && [info exists unit_group($unit)]} {
      gui::highlight_inst $name $unit_group($unit)
    } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name $spare_group
      incr count(spares)
    } elseif {[clock_output $inst] ne ""} {
      gui::highlight_inst $name $clock_group
      incr count(clock_tree)
    } elseif {[info exists unit_group($unit)]} {
      gui::highlight_inst $name $unit_group($unit)
      incr count($unit)
    } else {
      incr count(other)
    }
  }

  # Spare islands are too small to show at this scale, so each gets a mark
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
      dict lappend islands $island [$inst getBBox]
    }
  }
  dict for {island boxes} $islands {
    set x 0.0
    set y 0.0
    foreach box $boxes {
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    gui::add_label [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}] \
      "S" "center" white 11
  }

  # Upper levels of the clock trees
  set nets {}
  foreach port {clk_core clk_fabric} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  for {set level 1} {$level <= $tree_levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set output [clock_output [$iterm getInst]]
        if {[$iterm isInputSignal] && $output ne ""} {
          lappend next $output
        }
      }
    }
    foreach net $next {
      if {[$net getWire] ne "NULL"} {
        gui::highlight_net [$net getName] $clock_group
      }
    }
    set nets $next
  }

  # Clock root
  set port [$block findBTerm clk_core]
  set net  [$port getNet]
  set box  [[lindex [$port getBPins] 0] getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 0.5}] \
    clk_core "bottom center" yellow 12

  # Before clock tree synthesis the port drives the sinks themselves, and an
  # unrouted net would be drawn as a fan of flight lines
  set roots {}
  foreach iterm [$net getITerms] {
    if {[clock_output [$iterm getInst]] ne ""} {
      lappend roots [$iterm getInst]
    }
  }
  if {[$net getWire] ne "NULL" && [llength $roots] == [llength [$net getITerms]]} {
    gui::selection_add_net clk_core
    set box [[lindex $roots 0] getBBox]
    gui::add_label [expr {[$box xMax] / 1000.0 + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
      "< clk_core root" "left center" yellow 12
  }

  # save_image only warns when it cannot write, so an old picture goes first
  gui::fit
  file delete $::env(IMAGE_FILE)
  save_image -width 1000 $::env(IMAGE_FILE)

  foreach {unit group colour} [concat $units clock_tree $clock_group $clock_colour spares $spare_group $spare_colour \
                                 other - grey] {
    puts "IMAGE_UNIT $unit $colour $count($unit)"
  }
}
gui::show $picture false

# ------------------------------------------------------------------------------
# Palette
# ------------------------------------------------------------------------------

# The viewer draws unhighlighted cells in a light grey that drowns the unit
# colours, so grey pixels are darkened to half. Qt writes 32-bit colour, about
# 670 KB for the routed block, and 128 colours bring it under 200 KB.
exec magick $::env(IMAGE_FILE) -alpha off -channel RGB \
  -fx "saturation < 0.12 && lightness < 0.8 ? u * 0.5 : u" \
  +channel +dither -colors 128 -strip PNG8:$::env(IMAGE_FILE)
