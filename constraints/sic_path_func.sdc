# CLOCK
create_clock -name clk -period 7.44 [get_ports clk]

# MODE
# func holds the scan muxes and the clock gates' test enables closed.
# The flow leaves both free, so that the chains get hold repair.
if {![info exists ::sic_scan_free] || !$::sic_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source constraints/sic_common.sdc
source constraints/sic_path_ports.sdc

# SCAN PORTS
# Nothing samples the chains in func, but the ports keep the share of the
# period that shift gives them, 40%.
set_input_delay {*}$core_clock -max 2.98 [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 2.98 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]
