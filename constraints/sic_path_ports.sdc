set core_clock [at_mean_arrival clk]

# REFERENCE, ERROR AND RESET INPUTS
set path_inputs [get_ports {ref_data* ref_valid err_data* err_valid rst_n}]
set_input_delay {*}$core_clock -max 3.72 $path_inputs
set_input_delay {*}$core_clock -min 0.0 $path_inputs

# CONFIGURATION INPUTS
# The configuration bus crosses the north and south margins unbuffered from
# the bridge, so it arrives late (4.90 ns measured on the placed top) and is
# given 70% of the period. The partition registers it at its pins.
set config_inputs [get_ports {cfg_wr cfg_rd cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_clock -max 5.21 $config_inputs
set_input_delay {*}$core_clock -min 0.0 $config_inputs

# ESTIMATE AND READ-BACK OUTPUTS
set path_outputs [get_ports {est_data* est_valid cfg_rdata*}]
set_output_delay {*}$core_clock -max 4.46 $path_outputs
set_output_delay {*}$core_clock -min 0.0 $path_outputs
