# The flow leaves scan_en and test_mode free, so that the chains get hold
# repair. The func budgets of the scan ports are tighter than shift's.
set ::sic_scan_free 1
source constraints/sic_path_func.sdc
unset ::sic_scan_free

# The flow and the timing views keep the scan ports' first budgets, 2.98 ns
# either way and an earliest input at the clock, tighter than sign-off's
# (the scan paths had 2.4 ns of setup and 0.3 ns of hold to spare at the
# partition's sign-off), so that the partition's layout does not change
# with them.
set_input_delay {*}$core_clock -max 2.98 [get_ports {scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$core_clock -max 2.98 [get_ports {scan_out*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out*}]
