# ==============================================================================
# flow.sdc
# Implementation constraints of csa for the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core   -period 1111 [get_ports clk_core]
create_clock -name clk_fabric -period 2222 [get_ports clk_fabric]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has only a typical Liberty view, so its own arcs
# carry 10% of variation in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Clock-path slew at every corner. The tree is built to 55 ps at the slow
# corner on the global route, and the limit leaves 20 ps for the detailed
# route on top of it (floorplan document, section 8.1). The limit holds
# every tree pin at every corner. On the routed layout the typical corner
# reads about 10 ps below the slow one (72.1 ps slow, 62.6 ps typical on tree
# pins, closure19), so the typical corner alone would not keep the limit.
# The sign-off's 60 ps at the typical corner applies to register clock pins,
# which read 38.7 ps there (closure19).
set_max_transition -clock_path 75 [get_clocks {clk_core clk_fabric}]

# Macro clock pins before the tree
# The tree clocks every macro clock pin D ahead of the registers, and the
# macro's timing view adds D inside the macro. Until the tree is built the
# pins carry that early arrival, so that ideal-clock timing sees the same
# alignment. The slow corner's D is used, since only setup is repaired
# before the tree. A second reading after the tree removes it.
set macro_cells       [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set macro_clock_pins  [get_pins -of_objects $macro_cells -filter "name == rclk || name == wclk"]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  unset_clock_latency $macro_clock_pins
} else {
  set_clock_latency -140 $macro_clock_pins
}

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# The lower metals of the kit are resistive enough that a net of many pins is
# slow on its wire alone. In closure4 a BUFx10 drove 61 scan-enable pins with
# a 78 ps edge, and its routed net of 15.7 fF of wire added 101 ps of delay
# and gave the far pins 321 ps of slew at the fast corner, over the 320 ps
# limit, while the global-route estimate had read 252 ps. A fanout limit
# makes the repair split such nets into smaller ones before any route.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ------------------------------------------------------------------------------
# Event link (clk_core)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 445 [get_ports {ev_valid ev_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 445 [get_ports ev_ready]
set_output_delay {*}$core -min 0   [get_ports ev_ready]

# ------------------------------------------------------------------------------
# Rate update (clk_core)
# ------------------------------------------------------------------------------

set_output_delay {*}$core -max 500 [get_ports {rate_valid rate_ctx[*] rate_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {rate_valid rate_ctx[*] rate_data[*]}]

# ------------------------------------------------------------------------------
# Weight vector (clk_core)
# ------------------------------------------------------------------------------

set_output_delay {*}$core -max 555 [get_ports {wt_valid wt_ctx[*] wt_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {wt_valid wt_ctx[*] wt_data[*]}]

# ------------------------------------------------------------------------------
# AHB-Lite slave (clk_fabric)
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric -max 1110 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1110 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ------------------------------------------------------------------------------
# Resets and scan
# ------------------------------------------------------------------------------

# scan_en has no case analysis here, so that placement and repair time the
# shift paths and fix their hold. The func and shift constraints hold it.
set_input_delay  {*}$core   -max 445 [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay  {*}$core   -min 0   [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay  {*}$fabric -max 445 [get_ports rst_fabric_n]
set_input_delay  {*}$fabric -min 0   [get_ports rst_fabric_n]
set_output_delay {*}$core   -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core   -min 0   [get_ports {scan_out[*]}]
