source flow/common/fastroute.tcl
# The clock nets of the top route on Metal4 and Metal5, whose resistance is
# a quarter of Metal2's: the trunk crosses the 2 mm channel unbuffered.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The channels and margins between the partitions hold no cells and no
# pins, so the reserve that the layer adjustments keep for pin access is not
# needed there: every net between the bands crosses them, and with the
# partition's reserves they overflowed. The floorplan stage, which reads
# this file, keeps 10% on each layer; global routing sets its own reserves,
# with the bands' region reserves, once the macros are placed
# (flow/sic_top/band_reserves.tcl).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.1
}
