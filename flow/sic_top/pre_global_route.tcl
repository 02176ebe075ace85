# Diodes at the partitions' edge, then the routing reserves: the floorplan
# stage reads FASTROUTE_TCL before the macros are placed, so the bands'
# region reserves are set here, where global routing starts.
source flow/common/partition_diodes.tcl
source flow/sic_top/fastroute.tcl
