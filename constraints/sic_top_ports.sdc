set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# TX REFERENCE AND RX INPUTS
set west_inputs [get_ports {tx_ref_data* tx_ref_valid rx_in_data* rx_in_valid}]
set_input_delay {*}$core_clock -max 3.35 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs

# DEMODULATOR INTERFACE
set error_inputs [get_ports {err_data* err_valid}]
set_input_delay {*}$core_clock -max 4.84 $error_inputs
set_input_delay {*}$core_clock -min 0.0 $error_inputs
set east_outputs [get_ports {rx_out_data* rx_out_valid}]
set_output_delay {*}$core_clock -max 4.84 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# RESETS
# Both resets assert asynchronously and are released through a
# synchronizer in their own domain, so they keep only a bound: the path from
# the pin to every reset pin within one core period. The bound ignores clock
# latency, so the input delay is set at the clock's edge, not at the
# registers' mean arrival, which would count the tree's latency (3.2 ns on
# the routed top) into the pin's arrival.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay 7.44 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through a
# synchronizer or is qualified by one, so the path keeps one clk period
# and no hold check.
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.44 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
