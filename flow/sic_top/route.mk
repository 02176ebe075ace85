# DETAILED ROUTING OF THE TOP
# Detailed routing of the first routed top stalled in the one spot where
# the east band's logic stands at full density, beside the channel's east
# mouth: 13,445, 8,546, 7,771 and 1,964 violations after its first four
# iterations, 776 after the sixth, then 648, 560, 475 and 474, every one of
# them in x 2,200 to 2,500 um, y 650 to 900 um (runs/top_route_second.rst).
# The cells moved into the east band are now dealt to bins beside its edge
# (flow/sic_top/band_assign.tcl); detailed routing is bounded at 20
# iterations so that a run that stalls still ends, with the violations it
# leaves as open items.
TOP_DRT_END_ITERATION = 20
# The antenna repair after detailed routing reruns detailed routing over the
# whole top for each round: the one round run so far took the top from 941
# violations to 1,924 after its first iteration (runs/top_route_second.rst).
# The route stage therefore runs detailed routing once, and the antennas
# are repaired in the ECO stage that follows (flow/sic_top/eco.tcl), by
# diodes at the gates of the nets that the routing left over the rule and
# on its global routes with a margin.
TOP_DRT_SKIP_ANTENNA_REPAIR = 1
# Antenna repair rounds in the ECO stage after its detailed routing, each
# a repair_antennas and an incremental detailed routing in the same
# session. The minimum-area patches that the first ECO runs lost went with
# the extraction ahead of the database write, which the routing session now
# follows (flow/sic_top/eco_route.tcl), not with a second routing.
TOP_ECO_ANTENNA_ROUNDS = 2
