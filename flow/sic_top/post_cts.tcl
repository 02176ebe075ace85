# The two bands' trees are balanced across the trunk first, then the SDC is
# read again and timing repaired as at the partition.
source flow/sic_top/balance_trunk.tcl
source flow/common/post_cts.tcl
