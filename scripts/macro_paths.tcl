# ==============================================================================
# macro_paths.tcl
# Macro path slack on a placed database (estimate)
# ==============================================================================

# Judges a restructuring of the slice before the route: the worst setup slack
# of the three kinds of macro path at one corner, with placement parasitics
# and ideal clocks. The figures are estimates, not those of make macro-whatif,
# which needs extracted parasitics.
foreach name {PATHS_LIBS PATHS_ODB PATHS_SDC PATHS_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
foreach file [concat $::env(PATHS_LIBS) $::env(PATHS_ODB) $::env(PATHS_SDC)] {
  if {![file isfile $file] || [file size $file] == 0} { error "$file is missing or empty" }
}

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_ODB)
source $::env(PATHS_LAYER_RC)
set ::clock_tree_built 0
source $::env(PATHS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
if {[llength $macros] != 16} { error "[llength $macros] macros, not 16" }
set outputs {}
set inputs {}
foreach pin [get_pins -of_objects $macros] {
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    lappend outputs $pin
  } elseif {![get_property $pin is_clock]} {
    lappend inputs $pin
  }
}
set flop_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} { lappend flop_ends $pin }
}
set flop_starts {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} { lappend flop_starts $pin }
}

# ------------------------------------------------------------------------------
# Worst path of each kind
# ------------------------------------------------------------------------------

proc worst {kind args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { error "no $kind path" }
  set path [lindex $paths 0]
  puts [format "PATHS %s %-14s %8.1f  %s -> %s" $::env(PATHS_TAG) $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst macro_to_macro -from $outputs -to $inputs
worst macro_to_flops -from $outputs -to $flop_ends
worst flops_to_macro -from $flop_starts -to $inputs
puts [format "PATHS %s %-14s %8.1f" $::env(PATHS_TAG) block [sta::time_sta_ui [sta::worst_slack_cmd max]]]
