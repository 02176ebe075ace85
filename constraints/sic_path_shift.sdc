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
# The top's scan pins keep 40% of the shift period (8.0 ns), and the
# partition's budget adds the allowance of 2.0 ns for the top's wires and
# buffers that func gives them (constraints for func).
set_input_delay {*}$core_clock -max 10.0 [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min -0.1 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 10.0 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]
