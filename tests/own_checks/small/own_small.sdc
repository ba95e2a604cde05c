# ==============================================================================
# own_small.sdc
# Constraints of the own_small test block
# ==============================================================================

create_clock -name clk_core   -period 1111 [get_ports clk_core]
create_clock -name clk_fabric -period 2222 [get_ports clk_fabric]

set_input_delay  100 -clock clk_core   [get_ports {core_in[*] rst_core_n}]
set_input_delay  100 -clock clk_fabric [get_ports {fabric_in[*] rst_fabric_n}]
set_output_delay 100 -clock clk_core   [get_ports {core_out[*] read_data[*]}]
set_output_delay 100 -clock clk_fabric [get_ports {fabric_out[*]}]
