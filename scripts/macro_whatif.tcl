# ==============================================================================
# macro_whatif.tcl
# Macro paths of one mode and corner
# ==============================================================================

foreach name {WHATIF_LIBS WHATIF_ODB WHATIF_SPEF WHATIF_MODE_SDC WHATIF_MACRO WHATIF_VIEW WHATIF_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [concat $::env(WHATIF_LIBS) $::env(WHATIF_ODB) $::env(WHATIF_SPEF) $::env(WHATIF_MODE_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

foreach lib $::env(WHATIF_LIBS) { read_liberty $lib }
read_db   $::env(WHATIF_ODB)
read_spef $::env(WHATIF_SPEF)

# ------------------------------------------------------------------------------
# Mode constraints as sign-off reads them
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(WHATIF_MODE_SDC)
set_propagated_clock [all_clocks]

# The what-if views carry corner data of their own, so the macro takes the 5%
# of the kit's cells in place of the 10% that the typical-only view needs.
set macro_cells [get_lib_cells */$::env(WHATIF_MACRO)]
if {$::env(WHATIF_VIEW) eq "whatif"} {
  set_timing_derate -early 0.95 -cell_delay $macro_cells
  set_timing_derate -late  1.05 -cell_delay $macro_cells
} elseif {$::env(WHATIF_VIEW) ne "signoff"} {
  error "WHATIF_VIEW is $::env(WHATIF_VIEW), neither whatif nor signoff"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A SPEF of another layout leaves nets of this one without parasitics. Dummy
# clock loads and unused inputs drive no load, and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts [lsearch -all -inline -regexp $annotation {^Found \d+ }]
if {[llength $counts] != 2 || ![regexp {^Found (\d+) unannotated drivers} [lindex $counts 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers} [lindex $counts 1] -> partial]} {
  error "report_parasitic_annotation printed no counts: [join $annotation { / }]"
}
set loaded {}
set listed 0
set first [expr {[lsearch $annotation [lindex $counts 0]] + 1}]
foreach name [lrange $annotation $first [expr {[lsearch $annotation [lindex $counts 1]] - 1}]] {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet [get_full_name [get_ports $name]]]
  }
  if {$net ni {"" NULL} && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                     [get_ports -quiet -filter "direction == output" [get_full_name $net]]]]} {
    lappend loaded $name
  }
  incr listed
}
if {$listed != $unannotated} { error "report_parasitic_annotation counts $unannotated drivers and lists $listed" }
if {[llength $loaded] || $partial} {
  error "[llength $loaded] loaded nets and $partial partly without parasitics from $::env(WHATIF_SPEF), first [lindex $loaded 0]"
}
puts "$unannotated drivers without parasitics, none of them loaded"

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name == $::env(WHATIF_MACRO)" *]
if {[llength $macros] == 0} { error "no instance of $::env(WHATIF_MACRO)" }
set clock_pins {}
set input_pins {}
foreach pin [get_pins -of_objects $macros] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin is_clock]} {
    lappend clock_pins $pin
  } else {
    lappend input_pins $pin
  }
}
puts "[llength $macros] macros, [llength $clock_pins] clock pins, [llength $input_pins] data inputs"

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Path properties come in the session's unit, path methods in seconds
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the session's time unit is not 1 ps" }
proc ps {seconds} { sta::time_sta_ui $seconds }

proc pin_name {point} { get_full_name [get_property $point pin] }

# A path's figures, read before any other query of the timer, since a query
# may free the path. A launched path starts at the macro output, and keeps its
# arrival there until the clock pin is known.
proc path_record {set check rank path} {
  set points [get_property $path points]
  if {$set eq "launched"} {
    set macro [get_property [lindex $points 0] arrival]
    set clock ""
  } else {
    set macro [ps [$path margin]]
    set clock [ps [$path target_clk_delay]]
  }
  return [list $set $check $rank [get_property $path slack] [pin_name [lindex $points 0]] \
            [pin_name [lindex $points end]] $macro $clock]
}

# The macro's own figure on the path: clock-to-output from the clock pin on a
# launched path, the setup or hold of the data input on a captured one.
proc path_line {record} {
  lassign $record set check rank slack start end macro clock
  if {$set eq "launched"} {
    set output [get_pins $start]
    set related ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $output] -filter "is_clock == 1"] {
      if {[llength [get_timing_edges -from $pin -to $output]]} { set related $pin }
    }
    if {$related eq ""} { error "no clock pin drives $start" }
    set clock [get_property $related arrival_[expr {$check eq "setup" ? "max" : "min"}]_rise]
    set macro [expr {$macro - $clock}]
  }
  return [format "%s %s %d %.2f %s %s %.2f %.2f" $set $check $rank $slack $start $end $macro $clock]
}

# Flop and port ends of the paths between a macro and other logic
set macro_pins {}
foreach pin [concat $clock_pins $input_pins] { dict set macro_pins [get_full_name $pin] 1 }
set logic_starts [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macro_pins [get_full_name $pin]]} { lappend logic_starts $pin }
}
set logic_ends [all_outputs]
foreach pin [all_registers -data_pins] {
  if {![dict exists $macro_pins [get_full_name $pin]]} { lappend logic_ends $pin }
}

# The worst 20 of each set, the worst path between two macro pins, where the
# clock-to-output meets the setup or hold, and the worst path between a macro
# and other logic
set stream [open $::env(WHATIF_PATHS).partial w]
foreach set {launched captured} {
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    if {$set eq "launched"} {
      set ends [list -from $clock_pins]
      set other [list -from $clock_pins -to $logic_ends]
    } else {
      set ends [list -to $input_pins]
      set other [list -from $logic_starts -to $input_pins]
    }
    set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set records {}
    foreach path [lrange $paths 0 19] {
      lappend records [path_record $set $check [expr {[llength $records] + 1}] $path]
    }
    foreach record $records {
      puts $stream "worst [path_line $record]"
    }
    puts "$set $check: [llength $records] paths, worst [format %.2f [lindex $records 0 3]] ps"

    foreach kind {loop other} query [list [list -from $clock_pins -to $input_pins] $other] {
      set path [lindex [find_timing_paths {*}$query -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} { error "no $set $check path of kind $kind" }
      puts $stream "$kind [path_line [path_record $set $check 1 $path]]"
    }
  }
}

# Worst path of each macro, at its clock pins and at its data inputs. A search
# frees the paths of the one before, so each is written before the next.
foreach macro $macros {
  set name [get_full_name $macro]
  set pins(launched) [get_pins -of_objects $macro -filter "is_clock == 1"]
  set pins(captured) [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  foreach check {setup hold} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    foreach set {launched captured} {
      set ends [expr {$set eq "launched" ? "-from" : "-to"}]
      set path [lindex [find_timing_paths $ends $pins($set) -path_delay $side] 0]
      if {$path eq ""} { error "$name has no $check path at its $set pins" }
      puts $stream "macro $name [path_line [path_record $set $check 1 $path]]"
    }
  }
}

# The paths of another session, each timed here between the same two pins
if {[info exists ::env(WHATIF_SAME)] && $::env(WHATIF_SAME) ne ""} {
  set pairs [open $::env(WHATIF_SAME)]
  set count 0
  while {[gets $pairs line] >= 0} {
    if {![regexp {^worst (\S+) (\S+) (\d+) \S+ (\S+) (\S+) } $line -> set check rank start end]} continue
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set from [get_pins -quiet $start]
    if {[llength $from] == 0} { set from [get_ports $start] }
    set to [get_pins -quiet $end]
    if {[llength $to] == 0} { set to [get_ports $end] }
    set path [lindex [find_timing_paths -from $from -to $to -path_delay $side] 0]
    if {$path eq ""} { error "no $check path from $start to $end" }
    puts $stream "same [path_line [path_record $set $check $rank $path]]"
    incr count
  }
  close $pairs
  puts "$count paths of $::env(WHATIF_SAME) timed again"
}
close $stream
file rename -force $::env(WHATIF_PATHS).partial $::env(WHATIF_PATHS)
