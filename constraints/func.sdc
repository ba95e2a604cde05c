# ==============================================================================
# func.sdc
# Functional mode constraints of csa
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

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode, so the scan muxes pass the
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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

set_input_delay  {*}$core   -max 445 [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay  {*}$core   -min 0   [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay  {*}$fabric -max 445 [get_ports rst_fabric_n]
set_input_delay  {*}$fabric -min 0   [get_ports rst_fabric_n]
set_output_delay {*}$core   -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core   -min 0   [get_ports {scan_out[*]}]
