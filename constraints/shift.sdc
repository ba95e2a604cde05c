# ==============================================================================
# shift.sdc
# Scan shift mode constraints of csa
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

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

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# scan_en is left free, so that its rise and fall are timed at every scan
# flop and at the test enable of every clock gate. Both the shift paths and
# the functional paths of the first capture are then timed at the shift clock.
# Both resets are held inactive while the chains shift, because a reset
# would clear the flops that carry the shifted data.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ------------------------------------------------------------------------------
# Scan (clk_core)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Core ports (clk_core)
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {ev_valid ev_data[*] rst_core_n}]
set core_outputs [get_ports {ev_ready rate_valid rate_ctx[*] rate_data[*] wt_valid wt_ctx[*] wt_data[*]}]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ------------------------------------------------------------------------------
# Fabric ports (clk_fabric)
# ------------------------------------------------------------------------------

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric -max 5000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
