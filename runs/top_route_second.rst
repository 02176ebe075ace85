Top placement by pipeline stage, and the first routed top
=========================================================

The runs before this one (``runs/top_route_first.rst``) left the top at
global routing with 248 to 316 overflows and a setup slack of -2.28 ns after
the tree, on the combiners' crossings. This record gives each step taken
from there, with what was measured, in the order it was taken. All runs at 8
threads unless named; the explore runs used copies of the same floorplan and
synthesis. Slacks are at the slow corner in func: "flow" figures are the
repair's own (placement or global-route parasitics), "script" figures come
from ``flow/common/report_timing.tcl`` with the platform's placement
estimates.

1. Fences in global placement: dropped
--------------------------------------

Two fences, one on each band, every standard cell in one of them, were
tried first (``odb::dbRegion_create``, ``dbGroup``)::

    [INFO GPL-0017] Fixed instances area:       407483.395 um^2   (both fences)
    [INFO GPL-0019] Utilization:                   -80.625 %      (west fence)
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.9600.            (east fence)

The placer counts every fixed instance of the core into each fence, more
than the west fence's whole area, so the west fence got a negative target
density and the east fence 0.96. The fences were dropped.

2. Cells to their pipeline stage's band
---------------------------------------

After global placement each cell now goes to the band of its stage
(``flow/sic_top/band_assign.tcl``): the floorplan's modules by band, the
combiners' stage-1 registers west and their station and output registers
east, other logic to the band of the endpoints it drives. A cell outside its
band moves to the band's inner edge at its own height. First run (explore,
192 um west band): 157 cells moved west and 858 east, placement repair ended
at -1.32 ns (flow), and the worst paths started at ``u_frame/phase_east``
(script -1.59 ns): the frame keeps a copy of the sample phase for the east
band, and its registers had gone west with their module. They now go east,
with the ring's own gates. Crossing nets (pins on both sides of the
cluster's middle) stayed at about 350 (330 before): they follow the
architecture, not the placement.

3. Routing reserves without a layer reserve: dropped
----------------------------------------------------

With the west band widened to 240 um (section 5), the layers' own
adjustment was set to 0, so that the channels and margins keep no reserve,
and the bands' reserves were set as region adjustments of 0.25, 0.3, 0.1
and 0.1 on Metal2 to Metal5. The first run with it (``s7``) overflowed
vertically in the bands (5,529 overflows at the tenth iteration). Global
routing alone on two placements, each with both settings (2 threads, 30
iterations):

.. list-table::
   :header-rows: 1

   * - placement
     - reserves
     - overflow after 30 iterations
     - demand (routing cells)
   * - ``s7``, cells by stage
     - layer 0, bands as regions
     - 7,288
     - 481,922
   * - ``s7``, cells by stage
     - layer 0.1, bands' Metal2 0.25 and Metal3 0.3 (kept)
     - 0 (45 s)
     - 381,243
   * - cells to the nearer band (as before)
     - layer 0.1, bands' Metal2 0.25 and Metal3 0.3 (kept)
     - 0 (61 s)
     - 399,948

The reserves stay as they were. The same runs show that moving cells to
their stage's band does not cost routing.

4. Buffer trees across the bands
--------------------------------

Timing-driven global placement keeps the buffers of its own design repair
(9,139 in this design, named ``place*``), built over the cells' places
before the moves. After the tree (``s7``) the worst paths were recovery
checks from the core reset synchronizer into the west band (script
-1.99 ns): the reset reached the frame's pin registers through five wires
of 1.0 to 1.4 ns each, its tree crossing the cluster several times.

- Taking all 9,139 buffers out and letting the placement's repair build the
  trees again was tried (explore): placement repair ended at -2.29 ns
  (flow), against -0.94 ns with them kept, and the XPIC's operand selects
  came out as deep fan-out chains. Dropped.
- Kept: only the trees whose loads lie in both bands come out (one tree, the
  core reset's, 486 buffers), and a net with 8 loads or more in the band away
  from its driver gets one branch buffer at that band's inner edge, at the
  loads' mean height (the core reset: 338 loads on the west branch).

5. West band 240 um
-------------------

The overflows left at 192 um were in the west band beside its upper SRAM
(a passage of 68 um) and at its north end; 255 of the 316 were in routing
cells of no capacity over the partition HH, where nets had been pushed from
the passage. The band is now 240 um wide (``scripts/floorplan.py``,
``WEST_ROUTING_WIDTH``): die 2,722.56 x 1,773.66 um (aspect 1.54), west
band at 20.3%, 44.4% over both bands. Both items stand in ``signoff/pending``
(``die_aspect``, ``top_utilization``).

6. The run that was kept (``s8``)
---------------------------------

``make top-route`` with all of the above (commit ``534633f``):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global placement, moves
     - 370 cells moved west, 1,440 east; 486 buffers of the reset's tree out, 338 loads on its west branch
   * - placement repair (flow)
     - -0.259 ns, total -6.1 ns (was -2.37 ns on the combiner crossing)
   * - after the tree (flow)
     - -0.309 ns; band clock means 3.196 and 3.211 ns; hold repaired to the 0.10 ns margin
   * - after the tree (script)
     - -0.712 ns, total -29.0 ns: reset into the bridge's clock gates and the rx alignment, and XPIC operand selects; hold +0.086 ns
   * - global routing
     - no overflow, 1 min 43 s; 3,623,752 um of wire
   * - repair at global route (flow)
     - -0.932 ns (664 endpoints) to -0.568 ns (586), bounded; hold repaired to the 0.10 ns margin; the incremental global route after it took 11 s

7. Detailed routing of ``s8``: stalled in one dense spot
--------------------------------------------------------

Detailed routing (8 threads) took 15 minutes for its first iteration and
about 10 for each of the next three::

    iteration      0       1       2       3     5     6     7     8     9
    violations  13,445   8,546   7,771   1,964   776   648   560   475   474

At the fifth iteration's report every violation lay in x 2,200 to 2,500 um,
y 650 to 900 um of the east band, beside the channel's east mouth (408 Metal2
shorts, 192 Metal2 spacing, the rest on Metal3 to Metal5). There the 50 um
bins of the global-routed database are filled to 0.91 to 1.03 of their area:
the cells that the pipeline puts in the east band but that global placement
had drawn west were moved to the band's edge and legalized there as one
block. The run was stopped in its tenth iteration.

Two fixes were tried on that spot and dropped:

- Half-die fences in global placement (the west fence from the core's west
  edge to the middle of the vertical channel, the east fence from there):
  the placer then spread each fence's cells over the partitions inside it as
  well, and 39,355 of 39,861 east cells lay outside the east band after it.
- Spreading the cells of every bin above 0.85 about the bins' centre by 1.5
  before global routing, then legalizing: the bins were again at 1.0 to 1.09
  after legalization, which packs them back against their neighbours, which
  are themselves dense.

What is left for the spot is a placement that keeps the moved cells at the
band's own density; it is the next step. So that the top reaches its GDS
and every sign-off check now, detailed routing is stopped after its fourth
iteration (``flow/sic_top/route.mk``) and the violations it leaves stand as
open items.

Stopped after its fourth iteration (commit ``18699e5``), the same detailed
routing ended its five iterations (0 to 4) with 941 violations; antenna
repair then found 29 violations, inserted 33 diodes and routed again, and
that second routing stood at 1,924 and then 1,898 violations after its
first two iterations when it was stopped, to free the cores for the run of
section 8. This top has no final database.

8. Moved cells at the band's density
------------------------------------

The bins of the global-routed database were already full after placement:
the 50 um bins beside the channel's east mouth stood at 0.96 to 1.03 of
their area in ``s8``'s placed database, so the spot comes from the move to
the band's edge, not from the repairs after it. The move now deals each
moved cell to the nearest 25 um bin of its band, from its entry point at
the band's edge at its own height, that still has room under the placement
density (0.62), counting the cells already there; macros and 10 um around
them have no room. One placement run with it (explore, 6 threads, same
floorplan and synthesis as ``s8``):

.. list-table::
   :header-rows: 1

   * - move
     - densest 50 um bin after placement
     - placement repair (flow)
   * - to the band's edge (``s8``)
     - 1.03, beside the channel's east mouth
     - -0.259 ns, total -6.1 ns
   * - to the nearest bin with room (kept)
     - 0.86, at the east band's east edge
     - -0.772 ns, total -39.5 ns

The same explore run was taken through the tree and global routing
(6 threads):

.. list-table::
   :header-rows: 1

   * - stage
     - to the band's edge (``s8``)
     - to the nearest bin with room
   * - after the tree (flow)
     - -0.309 ns, total -15.0 ns
     - -0.841 ns, total -101.1 ns, worst at ``u_combiner_v/station_q[16]``
   * - global routing
     - no overflow, 1 min 43 s, demand 399,338
     - 13 overflows (west band beside its upper SRAM, and the north margin's west end), 7 min 9 s, demand 467,984

Dealt to the nearest bin with room, the moved cells lie further from what
they connect to: 17% more routing demand and 0.5 ns of slack lost after the
tree. It removes the dense spot but is not yet the placement to route: a
placement that spreads the moved cells while it still pulls them towards
their nets (a second global placement with the cluster kept empty) is the
next thing to try. The run was stopped in its repair at global route.
The bound on detailed routing is now 20 iterations
(``flow/sic_top/route.mk``), so that a run that stalls still ends.
