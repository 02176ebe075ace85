# DETAILED ROUTING OF THE TOP
# Detailed routing of the first routed top stalled in the one spot where
# the east band's logic stands at full density, beside the channel's east
# mouth: 13,445, 8,546, 7,771 and 1,964 violations after its first four
# iterations, 776 after the sixth, then 648, 560, 475 and 474, every one of
# them in x 2,200 to 2,500 um, y 650 to 900 um (runs/top_route_second.rst).
# The cells moved into a band are now spread at the placement density
# (flow/sic_top/band_assign.tcl); detailed routing is bounded at 20
# iterations so that a run that stalls still ends, with the violations it
# leaves as open items.
TOP_DRT_END_ITERATION = 20
