# CLOCK
create_clock -name clk -period 20.0 [get_ports clk]

# MODE
# Shift opens the scan muxes and the clock gates' test enables, and
# test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sic_common.sdc
source constraints/sic_path_ports.sdc

# SCAN PORTS
set_input_delay {*}$core_clock -max 8.0 [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 8.0 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]
