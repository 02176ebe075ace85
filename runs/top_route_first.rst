First clock tree and global routes of the top
=============================================

The top was taken from placement to the tree and global route several
times, each run stopped at the first fault it showed; each fault's
diagnosis and fix went into the next run. The partition views came from the
routed partition (``make path-abstract``). All runs at 6 or 8 threads; none
of these databases is kept.

1. Stock tree: legalization fails
---------------------------------

The flow's own tree (``clock_tree_synthesis``, clusters of 8, 100 um
between buffers)::

    [INFO CTS-0036]  inserted 102 delay buffers
    [INFO DPL-0034] Detailed placement failed on the following 63 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 63 are delay and tree buffers that the tree builder put along the die's
north edge, over the partition cluster (x from 627 to 1,250 um, y 1,713 um),
where the 20 um halos leave no rows in the channels and margins; the nearest
row was over 240 um away. The plan has the clock cross the cluster once,
through the horizontal channel (Specification, Floorplan).

Fix: ``flow/sic_top/clock_trunk.tcl`` (before the tree) builds that trunk: a
root buffer under the ``clk`` pin, a driver and the west band's tap buffer
at the channel's west mouth, and the east band's tap buffer at the east
mouth. The trunk net has one load, so the tree builder leaves it as it is
and builds and balances the trees below the taps.

2. Trunk: the bands 0.8 ns apart, the trunk 1 ns slow
-----------------------------------------------------

With the trunk the tree legalized, but the means of the registers' clock
arrivals at the slow corner were 3.17 ns in the west band and 2.40 ns in
the east. The trunk's one wire across the 2 mm channel read 1.0 ns, because
placement parasitics take clock nets at the platform's clock estimate,
2.49 ohm/um, nearer Metal2 than the upper layers (Metal4 0.63 ohm/um).

Fix: the top's clock nets route on Metal4 and Metal5 (``set_routing_layers
-clock``) and the tree is built and timed with Metal4's resistance
(``set_wire_rc -clock -layer Metal4``). The means were then 3.09 and
3.17 ns; ``flow/sic_top/balance_trunk.tcl`` after the tree takes delay
buffers out of the later tap's chain while that brings the means closer
(none needed in this run).

3. Global route: the west band overflows
----------------------------------------

With the tree in place, global routing ran its 30 extra iterations with
overflow. Of the congestion report's violations, 1,583 were vertical in the
144 um west band and about 9,700 were in routing cells over the partitions,
which have no free track. Cutting the placed top across the west band,
about 350 nets crossed its horizontal cut at the channel's west mouth, and
about 260 nets run between the bands in all; APB and scan pins over the
cluster added about 80 more along the north margin.

Fix: no pin over the cluster (APB, clocks, resets and the west chains' scan
ports over the west band, the east chains' over the east band), the west
band widened to 192 um, and the routing reserve lowered to 10% in the
channels and margins, where there are no cells or pins, and kept in the
bands.

4. Global route again: straight over the partitions
---------------------------------------------------

The west band's vertical violations fell from 1,583 to 154, but about
9,700 violations were still over the partitions, spread evenly along the
cluster at a few heights: about 100 nets between the bands took the
straight way across the partitions rather than the channel and the 20 um
margins, whose Metal3 and Metal5 hold about 340 tracks in all. The run also
showed that the flow reads ``FASTROUTE_TCL`` only at the floorplan, before
the macros are placed, so the bands' region reserves had not been set.

Fix: north and south margins of 50.4 um (120 Metal3 tracks each), and the
bands' reserves set just before global routing
(``flow/sic_top/pre_global_route.tcl``).

5. Global route with 50.4 um margins
------------------------------------

The overflow over the partitions was gone; what was left lay in the bands.
With reserves of 0.5 on Metal2 and Metal3 and 0.15 above in the bands,
about 830 routing cells overflowed at the fifteenth iteration, vertically,
510 of them in the west band. With 0.35 and 0.4 on Metal2 and Metal3 and
10% above, 30 iterations ended with 248 overflows (at most 4 on one edge)::

    Metal2          259314        107151           41.32%             0 /  3 / 43
    Metal3          308266        151736           49.22%             4 /  0 / 75
    Metal4          342838         97000           28.29%             0 /  3 / 64
    Metal5          414109         79455           19.19%             2 /  0 / 66
    [ERROR GRT-0116] Global routing finished with congestion.

They lie in the west band beside its upper SRAM (y 1,000 to 1,100 um,
where the band's free width is 68 um) and at its north end, and at the
north-west partition's pin edge. The next run keeps 0.25 and 0.3 on Metal2
and Metal3 in the bands, and lets global routing finish with what overflow
is left (``-allow_congestion``), for detailed routing to clear.

With 0.25 and 0.3 in the bands, global routing ended with 316 overflows
(at most 4 on one edge) and, allowed to, went on; its repair then buffered
long wires where they run, and legalization failed on 5 ``wire`` buffers
over the cluster (``DPL-0036``). The stage's legalizations now move cells off
the cluster first, and its setup repair is bounded, by wrappers in
``flow/sic_top/pre_global_route.tcl``.

In that run the incremental global route after the repair (``global_route
-end_incremental``) had not ended after 40 minutes, and the top was left
there when the session's time ran out.

The same placement showed the limits of moving cells off the cluster to
the nearer band: 394 cells lay over the cluster after global placement
(195 over the partitions' outlines and halos, the rest in the channels and
margins; 67 of the XPIC, 50 of the bridge, 50 of the combiners), and after
the move the combiner's adders crossed between the bands several times on
one path (placed slack -2.37 ns from ``u_path_vv/est_data[18]`` to
``u_combiner_v/station_q[10]``). Fences for each band's modules are the
fix that follows; they are not in this run.

Two faults of the placement in the same runs
--------------------------------------------

- Legalization failed on one XPIC register (``u_xpic/tap_value[10]``),
  placed globally in the horizontal channel, 230 um from a row, between its
  loads in the west band and its driver in the east. A wider legalization
  window moved cells up to 1,000 um and left weak gates on long wires
  (a ``sg13g2_a22oi_1`` drove 0.35 pF with a 4.4 ns slew). Fix: every cell
  over the cluster is moved to the nearer band's edge before and after the
  repair (``flow/sic_top/band_cells.tcl``).
- After the tree, setup repair with placement parasitics strung about 50
  ``rebuffer`` cells in series on a crossing from the west band's combiner
  to its station at the east mouth (-3.7 ns). Fix: chained rebuffer cells
  are removed after the tree as after placement, the design rules are
  repaired, and setup is left to the repair at global route, which uses the
  layers' own parasitics. The repair after the tree then ground through
  over 2,000 iterations with its worst slack unchanged at -2.28 ns, and is
  now bounded at 600.

The reset input's bound (``set_max_delay 7.44 -ignore_clock_latency`` from
``rst_n``) counted the 3.2 ns tree latency of its reference register into
the input's arrival, because the input delay was set at the mean clock
arrival; the reset path itself took 5.3 ns. The reset inputs' delay is now
set at the clock edge, which the bound, ignoring clock latency, measures
from; the repair after the tree then saw -154 ns of total slack in place of
-791 ns.

Floorplan check of the routable floorplan
-----------------------------------------

``scripts/check_floorplan.py top`` on the last placed top (50.4 um margins,
192 um west band) failed two items and passed the rest, channels, margins,
empty cluster, pins by edge, the four top chains and the sixteen partition
chains among them::

    FAIL  west band utilization, floorplan: 61748 / 205227 um2 = 0.301, 192.16 um wide
    PASS  east band utilization, floorplan: 406616 / 753214 um2 = 0.540, 500.80 um wide
    FAIL  top utilization, floorplan: 468364 / 958440 um2 = 0.489
    PASS  channels: vertical 39.84 um, horizontal 39.90 um
    PASS  north and south margins: 50.40 and 50.40 um
    PASS  channels, margins and halos empty: 0 rows and 0 cells
    PASS  top utilization, placed: 556600 / 958440 um2 = 0.581

Both failures follow from sizing the west band and the margins for routing;
they stand in ``signoff/pending`` as ``top_utilization``.

A placement idea tried and dropped
----------------------------------

Moving each cell that lies over the cluster to the band that holds most of
its neighbours, at their mean height, rather than to the nearer band at its
own height, was tried on the same global placement, in one session that
repeats the placement repair (stock design repair, the move, 300 setup
iterations, the move, design repair, the move, legalization), once with
each move:

.. list-table::
   :header-rows: 1

   * - move
     - cells over the cluster after the last repair
     - worst setup slack, slow, func
     - total negative slack
   * - to the nearer band (kept)
     - 14
     - -2.28 ns
     - -119.2 ns
   * - to the neighbours' band (dropped)
     - 162
     - -3.68 ns
     - -220.5 ns

In both, every path worse than -1.8 ns ends at a combiner station
(``u_combiner_v/station_q[12]`` first, 9.11 ns against 6.84 ns): the
partition's estimate crosses to the adders and then to the station at the
channel's east mouth. Holding the combiners' stages in their bands
(fences), or a register on each estimate at the band's edge, is the next
step; the second is an RTL change that this report would give the reason
for.
