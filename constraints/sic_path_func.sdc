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
# Nothing samples the chains in func. The top's scan pins keep 40% of the
# period (2.98 ns), and the partition's budget adds an allowance of 2.0 ns
# for the top's wires and buffers between its pins and the partition's
# (flat timing of run top, reset wrapper: up to 1.61 ns on scan_in and
# 0.57 ns on scan_out). The earliest scan_in arrival may lie 0.1 ns before
# the mean register clock (-0.035 ns measured there, fast corner).
set_input_delay {*}$core_clock -max 4.98 [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min -0.1 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 4.98 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]
