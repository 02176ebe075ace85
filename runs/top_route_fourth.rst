Both levels routed from an empty build, and the top's first full sign-off run
=============================================================================

This record follows ``runs/top_route_third.rst``. It gives the fix of the
top's supply grid, then the committed flow run from an empty build folder
through both levels to GDS, the first full sign-off run of the top, the
project's own checks on the routed top, and an ECO tried on the routed
top. The partition runs at 8 threads, the top at 12 (``TOP_THREADS``,
``flow/flow.mk``). Slacks are in ns at the slow corner in func unless named.

1. The top's grid joins the partitions
--------------------------------------

The partitions' macro grid in ``flow/sic_top/pdn.tcl`` laid TopMetal2
straps of its own over each partition. The grid generator then keeps the
core grid's TopMetal2 straps off the whole partition, so the partitions'
straps stood as islands (section 7 of the last record). The partition's
abstract view obstructs Metal1 to TopMetal1 and leaves TopMetal2 free, so
the partitions' grid now only places the vias from TopMetal2 down to the
partitions' TopMetal1 pins, and the core grid's straps run on across them.

The flow's connectivity check (``check_power_grid``) on the new grid:

.. list-table::
   :header-rows: 1

   * - database
     - VDD
     - VSS
   * - ``2_floorplan.odb``
     - no partition or SRAM pin unconnected; the unconnected shapes all lie
       at the die's south-west corner, where the unplaced cells stand
     - the same
   * - ``3_place.odb``
     - connected, 0 unconnected shapes
     - connected, 0 unconnected shapes

Sign-off's grid check of the routed top passes: 0 pins and shapes cut off
on either net, each fed from its 35 TopMetal2 pin shapes.

2. Both levels from an empty build
----------------------------------

``make path-abstract`` and then ``make top-route top-final`` ran on an
empty build folder from commit ``d46f35e``:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - partition, synthesis to GDS and views
     - 18 min (route 760 s)
     - the same figures as run ``path, rebuilt``: sign-off PASS, 29 checks,
       setup +0.110 ns (slow), hold +0.047 ns (fast), IR drop 0.120%
   * - top, synthesis to placement
     - 7 min
     - placement repair -0.259, total -6.2, as run ``e``
   * - top, clock tree
     - 152 s
     -
   * - top, global route
     - in the route stage
     - no overflow; repair -0.674, total -179.8 (657 endpoints), worst at
       ``u_xpic/high_v_qi[16]``; hold to the 0.10 ns margin; antenna repair
       229 violations, 174 and 4 diodes, 0 left; as run ``e``
   * - top, detailed route
     - 55 min 47 s (route stage 3,772 s)
     - 0 violations after 17 passes; 42 nets over the antenna rule
   * - top, final stage and GDS
     - 100 s
     - the flow's supply check passes

Violations after each pass of detailed routing: 22,481, 10,711, 10,211,
1,669, 696, 385, 318, 279, 256, 197, 128, 56, 21, 21, 1, 1, 0. The explore
run of the last record, without diodes and at 14 threads, began at 12,674
and was clean after nine passes.

3. The top's first full sign-off run
------------------------------------

``signoff run signoff/sic_top.toml -j 12 --record`` on the routed top, both
modes, all corners:

    SIGNOFF FAIL sic_top (not signed off): 7 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, routing, power, ir,
    drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions,
    levels, record; open: antenna, slack, electrical

Every failed check failed on one item only: a row of ``signoff/pending``
under which nothing failed any more (rows that stood for the unrouted top).
Those rows are gone. What failed on the design itself:

.. list-table::
   :header-rows: 1

   * - check
     - items
     - what failed
   * - antenna
     - 0 of 1
     - 42 nets over the antenna rule, worst ratio 364.56 against 200
       (``tap_value[9]``, Metal3): detailed routing runs without the repair
       after it (``flow/sic_top/route.mk``)
   * - electrical
     - 10 of 19
     - slew over the limit at 16 pins (worst 3.078 ns against 2.507 at
       ``u_combiner_h/_0878_/A``), capacitance at 37 (worst 828.4 fF against
       600 at ``u_combiner_h/place23685/X``, a ``buf_2`` that drives a net of
       about 2 mm across the horizontal channel), in each mode; and
       ``scan_in[17]`` drives its first flop with no port buffer
   * - slack
     - 38 of 39
     - setup -2.313 ns in func at the slow corner, 444 of 6,929 endpoints,
       total -117.3 ns; hold +0.012 ns (fast); shift meets setup (+0.590)

What passed, with its figure: DRC (KLayout deck, 862 rules, 0 markers), LVS
(166,165 instances, 43,354 nets, 309 ports; 0 opens, 0 shorts), routing (0
violations, 0 open nets), grid, IR drop 0.236% on VDD and 0.139% on VSS
(at most 1.5%), power 181.5 mW on the workload (clock 20.1 mW, SRAMs and
partitions 129.1 mW), clock port skew 0.271 ns (at most 0.5), clock slew
52.8 ps, equivalence, gate-level simulation, RTL against netlist,
crossings, structure, SDC checks, coverage 99.5% of lines and 98.7% of
branches, levels (the partition's own run passes). Mutants: 28 of 30
caught (3 proved equivalent), 17 of 20 control. Of the survivors,
``rtl/sic_path_fir.sv:188`` (bit 3 of a partial sum stuck at 1, in
``u_path_hv``) is now caught by the registers run, which places each
partition's filter sum on and one below the rounding point of its estimate
(29 of 30 with it, ``signoff run signoff/sic_top.toml --only mutants`` at
commit ``054dfda``); the other four and why no run can fail them are in
the Verification plan, Mutant survivors. This full run was made before that
case was added.

4. Why the routed top misses setup by 2.3 ns
--------------------------------------------

The repair at global route saw -0.674; the flow's own final report, on the
extracted parasitics at their nominal values, -1.68; sign-off, with the
slow corner's capacitance at 1.12 times nominal, -2.313. The worst path,
``u_frame/phase_east[7]`` to ``u_xpic/coef_v_q[2]``, runs through cells
that drive far more wire than the estimates gave them::

      Cap      Slew    Delay
    180.46   1.1367   0.9334   u_xpic/place21172/X (sg13g2_buf_1)
    130.28   0.8249   0.9774   u_xpic/place21171/X (sg13g2_buf_1)
    130.80   0.8277   0.7992   u_xpic/place21168/X (sg13g2_buf_1)
    126.17   1.8906   1.7721   u_xpic/_32066_/Y (sg13g2_o21ai_1)

``place21172`` stands at (2,384, 1,115) um and drives loads at y 775 to
832 um, in the dense spot of the east band beside the channel's east mouth,
where detailed routing worked longest. Sizing these drivers on the routed
parasitics is the ECO's work (section 6); the logic depth of the XPIC's
multiply-accumulate paths stays (``u_xpic/low_v_qq[18]``, -0.256 already
at placement).

5. The project's own checks on the routed top
---------------------------------------------

- ``make ir-total``: VDD 0.236% (top) + 0.120% (partition) = 0.357%, VSS
  0.139% + 0.074% = 0.213%, against 3.0%: PASS.
- ``make scan-shift-final``: every chain of both routed netlists shifts:
  the partition's four (532, 532, 532, 533 flops), the top's 16 partition
  chains and its own four (1,062, 1,063, 1,063 on ``clk``, 71 on ``pclk``),
  no scan flop off a chain: PASS.
- ``make flat-timing`` had only run on bad inputs. On the routed top it
  first stopped in sta twice, on faults of the script: it asked sta for the
  net of a port (``unsupported object type Port``, for ``paddr[0]``, an
  unread input without parasitics), and used ``get_pins -leaf``, which this
  sta does not know. Both are fixed in ``scripts/flat_timing.tcl``. Run
  then in full, it fails:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup
       - hold
       - parasitics
       - port budgets exceeded
     * - func, slow
       - -2.313 (483 endpoints, total -120.4)
       - +0.134
       - all loaded drivers annotated
       - 48 of 748
     * - func, fast
       - +1.724
       - -0.005 (1 endpoint)
       - the same
       - 32 of 748
     * - shift, slow
       - +0.117
       - +0.134
       - the same
       - 46 of 744
     * - shift, fast
       - +4.767
       - -0.005 (1 endpoint)
       - the same
       - 32 of 744

  The one hold miss is ``scan_in[17]`` straight into
  ``u_xpic/error_e[8]``'s scan input, the port without a buffer. The
  budgets exceeded most are the partitions' ``scan_in`` inputs (5.102 ns
  at ``u_path_hv/scan_in[0]`` against 2.980 in func) and the ``est_data``
  outputs of ``u_path_vh`` (5.423 ns against 4.460). 64 budgeted port pins
  (``cfg_wdata``) have no timed path in func.

6. An ECO on the routed top, outside the flow
---------------------------------------------

An ECO script was run once on the routed database (``5_2_route.odb``, 12
threads), outside the flow, to learn how much of the setup miss sizing on
the routed parasitics takes back. It reads the parasitics that the
extractor gives, with the capacitance at 1.12 times nominal for the slow
corner and 0.88 for the fast one as sign-off takes them, and there sees
the same -2.313 ns and total -117.3 ns as sign-off. It then buffers
``scan_in[17]`` at its pin, repairs slew and capacitance (24 buffers, 17
cells resized), repairs setup (276 cells sized up, pins swapped on 273)
and hold to the 0.10 ns margin (93 hold buffers), moves the cells that land
over the partition cluster to the bands, legalizes, and routes the nets
that changed again in global routing.

.. list-table::
   :header-rows: 1

   * - ECO step
     - setup
     - total
     - hold
   * - routed top, as extracted
     - -2.313
     - -117.3
     - -0.001
   * - after the repair, changed nets on global-route estimates
     - -0.575
     - -2.6
     - +0.101

The worst path left is ``u_xpic/low_v_qq[18]``, whose logic already
misses at placement. Detailed routing had to run again: with the old
routes kept, the routes whose pins the legalizer had moved gave the router
non-orthogonal wires and it stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2201.76, 1107.54) end=(2222.88, 1108.38), layer Metal3 on net net23181

and with a full global route at the start of the script the router found
almost none of the old routes (12,331 Metal2 shapes in its region query).
So every signal route was taken off and the top routed again on the
updated guides. That routing took 1 h 58 min and left 7 violations after
its 21 passes (27,293, 14,702, 13,330, 2,900, 1,260, 959, 793, 660, 542,
505, 381, 243, 200, 112, 107, 102, 102, 300, 16, 8, 7), and the slack that
the repair had won was gone (the ECO session's own timing, on the
parasitics extracted as above; antenna from the flow's check):

.. list-table::
   :header-rows: 1

   * - routed top
     - setup
     - total
     - hold
     - slew
     - antenna
   * - before the ECO
     - -2.313
     - -117.3
     - -0.001
     - worst 3.08 ns at ``u_combiner_h/_0878_/A``
     - 42 nets
   * - after the ECO and the new routing
     - -2.160
     - -308.2
     - +0.032
     - worst 6.42 ns at ``u_combiner_h/_0821_/B``
     - 40 nets

The slew repair had buffered the long nets that cross the horizontal
channel, as it should, but the channel has no rows, so the step that keeps
cells off the partition cluster moved every such buffer (``wire26560`` to
``wire26582``) to the band's edge, where it drives the whole crossing as
before, now behind one more stage. The full new routing moved the rest of
the nets as well. The ECO is therefore not in the flow, and the flow's
database without it is the one signed off above. Next: buffer the
crossings at the bands' edges with drivers sized for the whole crossing
(there is nowhere between to put a repeater), keep the repair's cells out
of the dense spot beside the channel's east mouth, and route only the nets
that change.
