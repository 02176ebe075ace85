# Diodes at the partitions' edge, then the bands' routing reserves, which
# need the macros placed: the floorplan stage reads FASTROUTE_TCL before.
source flow/common/partition_diodes.tcl
source flow/sic_top/band_reserves.tcl
