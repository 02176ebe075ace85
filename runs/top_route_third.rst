Top placement beside the band's edge, and global routing's overflow
==================================================================

The run before this one (``runs/top_route_second.rst``) left the top with
two placements, neither fit to route: the cells moved into the east band
stood as one block at its edge (run ``s8``), where detailed routing stalled
at 474 violations, or, dealt to bins at the placement density, they cost
0.5 ns of slack and 17% more routing demand. This record gives each step
taken from there, in order, with what was measured. All runs use the same
synthesis and floorplan as ``s8``, at 7 threads unless named. Slacks are at
the slow corner in func, the repairs' own figures (placement or global-route
parasitics). Bin fills are the cells' area over the row area in 50 um bins,
measured on each run's ``3_place.odb`` by one script, which reads ``s8``'s
densest bin at 1.21 by that measure (0.96 to 1.03 in the last record came
from 50 um bins over their whole area, on the global-routed database).

1. A second global placement of the moved cells: dropped
--------------------------------------------------------

The moved cells were to be placed again by the global placer, every other
cell held in place (``FIRM``), so that their nets would still pull them
together while they spread. The placer counts the held cells as fixed area
on top of the macros and of the areas without rows::

    [INFO GPL-0017] Fixed instances area:       4926827.203 um^2
    [INFO GPL-0019] Utilization:                   -20.118 %
    [INFO GPL-0023] Placement target density:      -0.2000
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

It is the same fault as the fences' in the last record, and the idea was
dropped.

2. Moved cells among the cells they share nets with: dropped
------------------------------------------------------------

Each moved cell was given a target: the mean place of the other pins of its
nets (nets of at most 32 pins, each weighted by one over its other pins),
five passes over all moved cells, kept inside its band; it then took the
nearest 25 um bin with room from that target.

.. list-table::
   :header-rows: 1

   * - moved cells
     - placement repair (flow)
   * - to the band's edge (``s8``)
     - -0.259 ns, total -6.1 ns
   * - to bins at 0.62 from the edge (last record)
     - -0.772 ns, total -39.5 ns
   * - to bins at 0.62 from their net targets
     - -1.458 ns, total -46.1 ns, worst at ``u_combiner_v/station_i[17]``
   * - to bins at 0.72 from their net targets
     - -0.952 ns, total -19.4 ns

The further a moved cell goes from the band's edge, the worse the slack:
these cells lie on the paths that cross the partition cluster, whose other
end is across the channel. They stay beside the edge.

3. Bins beside the edge, with a fill cap
----------------------------------------

Each moved cell again takes the nearest 25 um bin from its entry point at
the band's edge, at its own height, but a bin takes cells up to a fill of
its area well above the placement density (0.62):

.. list-table::
   :header-rows: 1

   * - run
     - move
     - placement repair
     - densest bins
     - after the tree
     - global routing
   * - ``s8``
     - both bands to the edge
     - -0.259 ns, total -6.1 ns
     - 1.21; 22 bins over 0.9
     - -0.309 ns, total -15.0 ns
     - 0 overflows, demand 399,338
   * - ``c``
     - both bands to bins, fill 0.85
     - -0.259 ns, total -6.3 ns
     - 1.03; 15 bins over 0.9
     - -0.407 ns, total -24.7 ns
     - 5 overflows, demand 421,429
   * - ``d``
     - east to bins, fill 0.75; west to the edge
     - -0.451 ns, total -17.5 ns
     - 0.98; 4 bins over 0.9
     - -0.440 ns, total -29.0 ns
     - 3 overflows, demand 428,468
   * - ``e``
     - east to bins, fill 0.85; west to the edge
     - -0.259 ns, total -6.2 ns
     - 1.04; 14 bins over 0.9
     - -0.340 ns, total -19.2 ns
     - 2 overflows, demand 418,560, 4 min 44 s

The overflows of ``c`` lay in the west band beside its upper SRAM (three
routing cells, x 172 to 230 um, y 1,116 um) and at the north margin's west
end (two, x 259 to 274 um, y 1,706 um); those of ``d`` and ``e`` at
x 259 to 266 um, y 1,713 to 1,742 um, and one of ``d`` beside the SRAM.
With the west band's cells moved to its edge as in ``s8`` (``d``, ``e``),
the overflows beside the SRAM went in ``e``, and one was left in ``d``. The
north margin's west end overflowed in all three, by one track in each
routing cell; in ``d`` and ``e`` one of those cells lies against
``u_path_hh``'s west edge and has no horizontal track at all (capacity 0,
usage 1).

The first incremental global route after the repair of ``c`` ran for 38
minutes and then stopped the stage::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route already keeps going on a little overflow
(``-allow_congestion``), but each incremental route sets that off again and
takes 50 congestion iterations. The incremental routes now get
``-allow_congestion`` and 5 iterations too
(``flow/sic_top/pre_global_route.tcl``), so that the top reaches detailed
routing, which may clear one track of overflow. With that, ``e``'s
incremental routes took 11 and 29 s; but the reroute after the antenna
repair's 193 diodes ran 12 minutes and stopped the stage with the same
GRT-0232, since the antenna repair routes incrementally from within. Set
ahead of the antenna repair (``grt::set_allow_congestion 1``,
``grt::set_congestion_iterations 5``), the two settings did not reach its
reroute: the same stage stopped with GRT-0232 again, 22 minutes after the
diodes. That setting was taken out. So the first global route of the top
must end without overflow, and with this placement it leaves two tracks
over at the north margin's west end; ``s8``'s left none there.

Kept: ``e``, the east band's moved cells dealt to bins beside the edge at a
fill of 0.85, the west band's to its edge (``flow/sic_top/band_assign.tcl``),
since it takes the densest bin from 1.21 to 1.04 at the same placement
slack, though its repair at global route ended at -0.869 ns (total
-227.6 ns) against ``s8``'s -0.568 ns; the overflows at the north margin's
west end are the next thing to remove.

4. The layers' reserve at 5%
----------------------------

The overflowing routing cells lie where the nets from the west band turn
east into the north margin, which holds no cells or pins. Each variant was
judged by global routing alone, with the stage's own hooks, on ``e``'s tree
database (30 congestion iterations, 2 threads):

.. list-table::
   :header-rows: 1

   * - layer reserve
     - bands' region reserves
     - overflow after 30 iterations
   * - 10% on all four layers (as run)
     - 0.167 on Metal2, 0.222 on Metal3
     - 2, north margin's west end; demand 418,560; 5 min 32 s
   * - 5% on Metal3 and Metal5, 10% on Metal2 and Metal4
     - 0.167, 0.263 on Metal3, 0.053 on Metal5
     - 96, all in the west band (y 1,100 and y 1,600 to 1,700 um); demand 434,209
   * - 5% on Metal3 and Metal5, 10% on Metal2 and Metal4
     - 0.167, 0.222
     - 0; demand 416,017; 2 min 42 s
   * - 5% on all four layers (kept)
     - 0.167, 0.222
     - 0; demand 408,886; 1 min 47 s

The second row raised the bands' region reserves so that they would keep
the same share of the tracks if a region reserve applied on top of the
layer's; its 96 overflows in the west band show that it does not, so the
region reserves stay at the values that route. The layers now keep 5%
(``flow/sic_top/band_reserves.tcl``).

5. Detailed routing of ``e``: clean in eight iterations
--------------------------------------------------------

To learn whether the dense spot still stalls detailed routing, ``e`` was
routed in an explore run before the two fixes above were in: global
routing again (7 threads) with the antenna repair at global route left
out (``SKIP_ANTENNA_REPAIR=1``), since its reroute stopped the stage on
the 2 overflows, then detailed routing with the committed bound of 20
iterations and without the antenna repair after it (14 threads). This run
is a diagnosis, not the flow: its database has no antenna diodes.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``s8`` (last record, 8 threads)
     - 13,445
     - 8,546
     - 7,771
     - 1,964
     -
     - 776
     - 648
     - 560
     - 475
   * - ``e``
     - 12,674
     - 7,788
     - 7,063
     - 543
     - 165
     - 97
     - 22
     - 22
     - 0

Detailed routing of ``e`` ended clean after its ninth pass (iteration 8)
in 53 minutes, where ``s8`` stalled at 474. Of the 97 violations at the
fifth iteration's report (47 Metal spacing, 50 shorts), most lay at
x 2,354 to 2,364 um, y 803 to 843 um, in the east band beside the channel's
east mouth, the rest at ``u_path_vh``'s south-west corner (x 2,201 um,
y 909 um) and at the east edge of the west band's lower SRAM (x 123 um).
The flow's own check after it found 216 nets over the antenna rule, as
expected with no diodes.

6. The committed flow through global routing
--------------------------------------------

With the layers at 5% (section 4), the committed flow (commit
``643e25c``) took ``e``'s tree database through global routing again
(explore, 6 threads, 12 min 17 s):

- first global route: no overflow in 1 min 24 s, demand 408,886;
- repair at global route: -0.674 ns, total -179.8 ns (657 endpoints),
  worst at ``u_xpic/high_v_qi[16]``; hold repaired to the 0.10 ns margin;
- antenna repair: 229 violations, then 174 diodes, 4 more, and none left.

This database is where the top's detailed routing, final stage and full
sign-off run start next. The picture ``runs/sic_top_bins_routed.png`` is
``e``'s detailed-routed database (cells coloured by module).

7. The final stage of the explore run: the partitions' supply is an island
-------------------------------------------------------------------------

The explore database of section 5 was taken on through fill and the final
stage (``do-finish``, 6 threads). The flow's final report stopped on its
supply check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1301.260um, 1346.680um) - (2160.260um, 1348.880um), layer: TopMetal2.
    [WARNING PSM-0039] Unconnected instance u_path_hh/VDD at location (731.160um, 1315.020um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

It reported 136 unconnected shapes on VDD, all TopMetal2: the straps of the
partitions' macro grid (``flow/sic_top/pdn.tcl``) run only over each
partition (x 301.66 to 1,160.66 um over ``u_path_hh`` and ``u_path_hv``,
1,301.26 to 2,160.26 um over ``u_path_vh`` and ``u_path_vv``) and reach the
partitions' TopMetal1 pins, but no strap of the core grid reaches them, so
all four partitions and their straps form islands that the supply does not
reach. All four partitions are reported unconnected. The floorplan's grid
step gave no warning about them; its only warnings (64 times PDN-0110) are
the vias from Metal4 to TopMetal1 at one strap position of the capture
SRAMs' grid. This is a fault of the top's grid, not of the explore run. The
next fix is for the core grid's TopMetal2 straps to cross the partitions,
or for the partitions' straps to run out to the core grid's. The run made
no final database or GDS.

The grid step alone was then run again on the committed placed database of
the top (``3_place.odb``, its grid ripped up first), with the flow's
connectivity check after it (``check_power_grid``): the committed
``flow/sic_top/pdn.tcl`` gives the same four unconnected partitions on VDD
and VSS. Without the partitions' macro grid, the core grid's TopMetal2
straps still stop at the partitions, and the check lists the partitions' own
TopMetal1 pins as unconnected shapes (72 on VDD, 76 on VSS). So the core
grid leaves the partitions' whole area out; the fix has to bring straps
across it that the core grid joins.
