# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# MODE
# Shift opens the scan muxes and the clock gates' test enables, and
# test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sic_common.sdc
source constraints/sic_top_ports.sdc

# SCAN PORTS
# Chain 19 runs on pclk, the other nineteen on clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_in [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_out [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set_input_delay {*}$core_clock -max 8.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 8.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[19]}]
