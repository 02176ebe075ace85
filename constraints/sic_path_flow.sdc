# The flow leaves scan_en and test_mode free, so that the chains get hold
# repair. The func budgets of the scan ports are tighter than shift's.
set ::sic_scan_free 1
source constraints/sic_path_func.sdc
unset ::sic_scan_free
