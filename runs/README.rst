Flow runs
==
The flow runs from ``make path-place`` and ``make top-place`` into
``build/flow/sic_path`` and ``build/flow/sic_top``. A stage reruns only when
the content of its inputs changes. Timing is read at the slow corner with
the sign-off SDC of each mode and ideal clocks (``make path-report``,
``make top-report``), and the floorplan and scan targets are held by
``make path-check`` and ``make top-check``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells at synthesis
     - die (um)
     - WNS / TNS, func (ns)
     - hold
     - overflow
     - DRC
     - record
   * - path, first drop
     - ``sic_path``, ``TAPS`` = 16
     - placement
     - 33,278
     - 987.84 x 816.48
     - -1.096 / -81.1
     - not judged before the tree
     - not routed
     - not routed
     - Partition placed at full size
   * - path, split multiply
     - ``sic_path``, ``TAPS`` = 16
     - placement
     - 33,402
     - 910.56 x 884.52
     - -0.951 / -209.6
     - not judged before the tree
     - not routed
     - not routed
     - Partition placed at full size
   * - path, fourth
     - ``sic_path``, ``TAPS`` = 12
     - placement
     - 30,982
     - 829.92 x 892.08
     - -1.015 / -160.2
     - not judged before the tree
     - not routed
     - not routed
     - Partition placed at full size
   * - path, last
     - ``sic_path``, ``TAPS`` = 12, paths rebalanced
     - placement
     - 32,120
     - 950.88 x 816.48
     - -0.057 / -0.057
     - not judged before the tree
     - not routed
     - not routed
     - Partition placed at full size
   * - path, route trial
     - ``sic_path``, as ``path, fourth``
     - global route
     - 30,982
     - 829.92 x 892.08
     - -1.698 / -627.9 (global route)
     - 0 after repair (45 hold buffers), not read by sign-off
     - 0
     - not routed
     - Partition clock tree and global route, trial
   * - top, first
     - ``sic_top``, views at ``TAPS`` = 16
     - placement
     - 37,247
     - 2522.88 x 1849.26
     - -4.938 / -188.8
     - not judged before the tree
     - not routed
     - not routed
     - Top placed with early partition views
   * - top, second
     - ``sic_top``, views at ``TAPS`` = 12
     - placement
     - 36,161
     - 2351.52 x 1864.38
     - -1.279 / -33.4
     - not judged before the tree
     - not routed
     - not routed
     - Top placed with early partition views
   * - top, last
     - ``sic_top``, views of the last partition
     - placement
     - 35,978
     - 2623.68 x 1713.18
     - -1.429 / -111.6
     - not judged before the tree
     - not routed
     - not routed
     - Top placed with early partition views
   * - path, closed
     - ``sic_path``, ``TAPS`` = 12, configuration budget 70%
     - placement
     - 32,120
     - 950.88 x 816.48
     - 0.060 / 0
     - not judged before the tree
     - not routed
     - not routed
     - Both levels placed within 5% of the period
   * - top, closed
     - ``sic_top``, views of ``path, closed``
     - placement
     - 36,979
     - 2643.84 x 1713.18
     - -0.148 / -2.264
     - not judged before the tree
     - not routed
     - not routed
     - Both levels placed within 5% of the period
   * - path, first route
     - ``sic_path``, the placement of ``path, closed``
     - detailed route
     - 32,120
     - 950.88 x 816.48
     - -0.128 / -0.35 (global route)
     - 0.071 (global route, after repair)
     - 0
     - 0 router violations
     - Partition routed, first time
   * - path, final
     - ``sic_path``, ``make path-final`` from ``path, closed``
     - GDS
     - 32,120
     - 950.88 x 816.48
     - +0.437 / 0 (flow's final report)
     - +0.031 (flow's final report)
     - 0
     - 0 router violations; no deck run
     - Partition routed, first time
   * - path, first sign-off
     - ``sic_path``, the database of ``path, final``
     - sign-off timing and layout
     - 32,120
     - 950.88 x 816.48
     - +0.308 / 0 (sign-off, slow)
     - +0.012 (sign-off, fast)
     - 0
     - 0 router violations; decks not run
     - First sign-off run of the routed partition
   * - path, rebuilt
     - ``sic_path``, port buffers on the scan outputs, slew margin 20%, hold margin 0.10 ns
     - GDS
     - 32,120
     - 950.88 x 816.48
     - +0.110 / 0 (sign-off, slow)
     - +0.047 (sign-off, fast)
     - 0
     - 0 (sign-off's DRC deck)
     - Full sign-off run of the routed partition
   * - top, route trials
     - ``sic_top``, views of ``path, rebuilt``
     - clock tree and global route, stopped at each fault
     - 36,981
     - 2,643.84 x 1,713.18, then 2,691.36 x 1,713.18, then 2,674.56 x 1,773.66
     - -0.17 to -3.7 after the tree (placement parasitics); -2.28 in the last
     - not judged
     - over 9,000 routing cells over the partitions with 20 um margins; 248 to 316 in the bands with 50.4 um margins
     - not routed
     - First clock tree and global routes of the top
   * - top, by stage
     - ``sic_top``, cells by pipeline stage, west band 240 um (run ``s8``)
     - detailed route, stopped after its fourth iteration
     - 36,979
     - 2,722.56 x 1,773.66
     - -0.259 / -6.1 placed, -0.309 after the tree, -0.568 after the repair at global route (repairs' own figures)
     - repaired to the 0.10 ns margin after the tree and at global route
     - 0 (1 min 43 s)
     - 474 router violations after ten iterations, all in one dense spot of the east band
     - Top placement by pipeline stage, and the first routed top
   * - top, bins beside the edge
     - ``sic_top``, cells moved east dealt to bins beside the band's edge up to a fill of 0.85, cells moved west to the band's edge (run ``e``); layers' reserve 5% (commit ``643e25c``)
     - global route; detailed route in an explore run without diodes
     - 36,979
     - 2,722.56 x 1,773.66
     - -0.259 / -6.2 placed, -0.340 after the tree, -0.674 after the repair at global route (repairs' own figures)
     - repaired to the 0.10 ns margin after the tree and at global route
     - 0 (1 min 24 s); 2 with the layers' reserve at 10%
     - explore run: 0 router violations after nine passes, 216 nets over the antenna rule (no diodes)
     - Top placement beside the band's edge, and global routing's overflow
   * - top, routed
     - ``sic_top``, the flow from an empty build at commit ``d46f35e``, top at 12 threads
     - GDS
     - 36,979
     - 2,722.56 x 1,773.66
     - -2.313 / -117.3 (sign-off, slow); -0.674 after the repair at global route
     - +0.012 (sign-off, fast)
     - 0 (global route)
     - 0 router violations after 17 passes; 0 DRC (sign-off's deck); 42 nets over the antenna rule
     - Both levels routed from an empty build, and the top's first full sign-off run
   * - top, small outline
     - ``sic_top``, frozen RTL, margins 20.16 um, west band 178.08 um, corner RC and no ``buf_1``, 8 threads
     - global route
     - 36,979
     - 2,677.44 x 1,713.18
     - -0.46 / -19.5 (placement repair)
     - not judged
     - 7,186, mostly over the partitions
     - not routed
     - Top closure: crossings register to register, sign-off's corner RC, an ECO stage
   * - top, new flow
     - ``sic_top``, frozen RTL, every flow change of the record, present outline, 8 threads
     - global route
     - 36,979
     - 2,722.56 x 1,773.66
     - -0.68 / -18.1 (placement); -1.149 / -268.9 after the repair at global route (slow corner RC)
     - not judged
     - 0
     - not routed; 0 antenna nets at global route
     - Top closure: crossings register to register, sign-off's corner RC, an ECO stage
   * - top, ECO trial
     - ``sic_top``, the ECO stage on run ``top, routed``, 4 threads
     - ECO routing, stopped in its antenna repair
     - 36,979
     - 2,722.56 x 1,773.66
     - -2.313 / -117.3 extracted by the stage (sign-off's figure); -0.583 / -10.1 estimated after its repair
     - +0.012 before, +0.100 estimated after
     - not judged
     - 0 router violations after 20 passes of a full reroute, 42 antenna nets
     - Top closure: crossings register to register, sign-off's corner RC, an ECO stage
   * - top, crossings
     - ``sic_top``, commit ``5e7461e``, 12 threads, ECO stage included
     - GDS
     - 36,460
     - 2,725.92 x 1,773.66
     - -0.09 / -0.77 (placement); -0.855 at global route; -1.012 / -79.4 routed; -0.910 / -64.3 after the ECO stage (the stage's extraction, slow)
     - -0.003 routed, -0.042 after the ECO stage
     - 0 (global route)
     - 0 router violations; 36 antenna nets after routing, 0 after the ECO stage
     - Top closure: crossings register to register, sign-off's corner RC, an ECO stage
   * - top, crossings 2
     - ``sic_top``, commit ``ad88f55``, ECO stage at ``bf7b61e``, 8 threads
     - GDS
     - 36,950
     - 2,729.28 x 1,773.66
     - -0.23 / -2.39 (placement); -0.77 / -200.6 at global route; -1.517 / -26.4 routed; -0.887 / -19.34 at sign-off after the ECO stage
     - +0.098 at sign-off
     - 0 (global route)
     - 0 router violations; after the ECO stage 14 antenna nets and 35,729 DRC faults, all but 2 minimum area
     - Top closure, second pass
   * - top, prefix adders
     - ``sic_top``, commits ``a61c9ca`` and ``404337d``, 8 threads
     - GDS, with and without the ECO stage
     - 36,750
     - 2,729.28 x 1,773.66
     - +0.27 / 0.00 (placement); -0.50 / -157.3 at global route; -0.466 / -9.31 at sign-off on the route stage's database; -0.559 / -6.04 after the ECO stage
     - -0.005 on the route stage's database, +0.070 after the ECO stage
     - 0 (global route)
     - route stage's database: 0 DRC, 0 routing faults, 32 antenna nets; after the ECO stage: 35,658 DRC faults, 17 antenna nets
     - Top closure, second pass
   * - top, prefix difference
     - ``sic_top``, commit ``731be34`` (not kept), 8 threads
     - global route, stopped
     - 36,919
     - 2,729.28 x 1,773.66
     - -0.53 / -4.62 (placement); -1.121 after repair, -1.40 / -28.40 at global route
     - not judged
     - 0 (global route)
     - not routed
     - Top closure, third pass
   * - top, ECO patches
     - ``sic_top``, ECO stage of ``ad023e3`` on the route stage's database of run top, prefix adders, 8 threads
     - GDS
     - 36,750
     - 2,729.28 x 1,773.66
     - -0.559 / -6.04 at sign-off (15 endpoints)
     - +0.070
     - 0 (global route)
     - 0 DRC, 0 routing faults, 0 antenna nets
     - Top closure, third pass
   * - top, y skew
     - ``sic_top``, ECO stage of ``851a6d8`` on the route stage's database of run top, prefix adders, 8 threads
     - GDS, signed off but for the outline goal
     - 36,750
     - 2,729.28 x 1,773.66
     - +0.023 / 0.00 at sign-off; flat timing -0.156 (a reset path into a partition's clock gate)
     - +0.001 (fast, func)
     - 0 (global route)
     - 0 DRC, 0 routing faults, 0 antenna nets
     - Top closure, third pass
   * - top, leak ECO
     - ``sic_top_eco``, ``make top-leak`` on run top, y skew with the ECO partition of run path, leak ECO
     - GDS, signed off but for the outline goal and the ``[frozen]`` check (tool)
     - 36,750
     - 2,729.28 x 1,773.66
     - +0.023 / 0.00 at sign-off
     - +0.001
     - 0 (global route)
     - 0 DRC, LVS clean, 0 antenna nets
     - Top closure, third pass
   * - release 1.0
     - both levels and both ECOs, ``make -j4 signoff SIGNOFF_CORES=4`` on a clean checkout of ``56aa3aa``, empty build
     - GDS and sign-off of every level
     - 32,120 (partition), 36,750 (top)
     - 950.88 x 816.48; 2,729.28 x 1,773.66
     - +0.110 / 0 (partition), +0.023 / 0 (top) at sign-off; flat timing -0.156
     - +0.047 (partition), +0.001 (top)
     - 0 (global route)
     - 0 DRC, LVS clean, 0 antenna nets at every level
     - Release 1.0: make signoff from a clean checkout
   * - top, reset wrapper
     - ``sic_top``, commit ``907cbd6``: the core reset through ``sic_reset_sync`` with both copies kept, 8 threads, on the partition of release 1.0
     - GDS, sign-off timing only
     - 36,759 (synthesis report's total)
     - 2,729.28 x 1,773.66
     - -0.42 / -82.5 (global route); -0.069 / -0.1 at sign-off (``u_combiner_v``'s ``y`` and ``u_xpic/error_y[4]``)
     - +0.074 (sign-off, fast)
     - 0 (global route)
     - 0 router violations
     - Top closure, third pass
   * - top, reset wrapper 2
     - ``sic_top``, commit ``8814008``: ECO stage again on run top, reset wrapper's routed database, skew chain up to 12 buffers, setup repair to a 0.1 ns margin
     - ECO stage and its routing
     - as top, reset wrapper
     - 2,729.28 x 1,773.66
     - +0.099 after repair (estimate); -1.148 / -6.4 after routing, sign-off's parasitics
     - -0.051 (sign-off's parasitics)
     - 0 (global route)
     - 0 router violations, 1 antenna net
     - Top closure, third pass
   * - top, reset wrapper 3
     - ``sic_top``, commit ``cf1a216``: ECO stage again, skew chain at 8 buffers, setup and hold repair with a 0.1 ns setup margin
     - GDS and sign-off
     - as top, reset wrapper
     - 2,729.28 x 1,773.66
     - +0.078 after repair (estimate); +0.018 / 0 after routing; +0.018377 at sign-off (SIGNOFF FAIL on crossings); flat timing passes
     - +0.041 (sign-off: +0.040669)
     - 0 (global route)
     - 0 router violations
     - Top closure, third pass
   * - flat, scan budgets
     - both levels, flat timing (``scripts/flat_timing.py``) of the databases of release 1.0 with the partition's scan budgets re-derived (4.98 ns in func, 10.0 ns in shift, earliest -0.1 ns)
     - flat timing only
     - as release 1.0
     - as release 1.0
     - -0.156 / -0.226 (flat, func, slow); 1 of 748 budgets exceeded; ECO partition +0.023 / 0
     - +0.001 (flat, fast)
     - as release 1.0
     - as release 1.0
     - Top closure, third pass
   * - top, reset third stage
     - both levels, ``make -j4 signoff SIGNOFF_CORES=4`` on a clean clone of ``d273d51``: two reset synchronizer stages, then one kept register per band cleared by the synchronized reset; 8 threads per level
     - GDS and sign-off of every level
     - 32,120 (partition), 36,764 (top, the synthesis report's total)
     - 950.88 x 816.48; 2,729.28 x 1,773.66
     - -0.568 / -201.7 (global route); -0.960 / -23.4 routed, sign-off's parasitics; -0.036 after the ECO stage's repair (estimate); -0.33314 / -4.5 at sign-off (``u_combiner_h`` station to ``y``); crossings pass
     - -0.1121 (sign-off, slow; -0.068091 fast)
     - 0 (global route)
     - 0 router violations; LVS clean, 0 antenna nets
     - Top closure, third pass
   * - top, anchored second stage
     - ``sic_top``, ``a29d7fa``: the RTL of ``top, reset third stage`` and that run's partition, each combiner's 90 second-stage registers fixed before global placement; 8 threads
     - GDS; sign-off's ``slack`` only
     - 36,764 (top, as ``top, reset third stage``)
     - 2,729.28 x 1,773.66
     - -0.571 / -208.1 (global route); -0.591 / -94.7 routed, sign-off's parasitics; +0.023 after the ECO stage's repair (estimate); -0.44999 / -59.05 at sign-off (``u_xpic/delta_i`` to ``coef_v_i``); combiners' ``y`` +2.850 and +2.573 without skew
     - +0.089301 (sign-off, slow)
     - 0 (global route)
     - 0 router violations, 0 antenna nets; DRC and LVS not run
     - Top closure, fourth pass
   * - top, anchored, ECO parasitics source
     - ``sic_top``, ``6876ac0``: the route stage's database of ``top, anchored second stage``, its ECO stage with placement estimates for changed nets; 8 threads
     - ECO stage and GDS; no sign-off run
     - 36,764 (top)
     - 2,729.28 x 1,773.66
     - -0.251 / -12.3 after the ECO stage's repair (estimate); -3.735 / -427.2 rerouted, sign-off's parasitics (a chain of about 40 rebuffer cells in ``u_xpic``)
     - +0.083 (rerouted, sign-off's parasitics)
     - not rerun
     - 0 router violations, 0 antenna nets; DRC and LVS not run
     - Top closure, fourth pass
   * - top, staged write
     - ``sic_top``, ``00eade5``: the XPIC's new coefficient value registered before the write, on the RTL, partition and hooks of ``top, anchored second stage``; 8 threads
     - GDS; sign-off's ``slack`` only
     - not counted
     - 2,729.28 x 1,773.66
     - -0.180 / -3.1 (global route); -0.849 / -10.9 routed, sign-off's parasitics; +0.097 after the ECO stage's repair (estimate); -0.73269 / -9.368 at sign-off (``u_xpic/total_h_i[0]`` to ``total_h_i[31]``, 28 endpoints)
     - +0.09215 (sign-off, slow)
     - 0 (global route)
     - 0 antenna nets; DRC and LVS not run
     - Top closure, fifth pass
   * - top, staged write without forwards
     - ``sic_top``, ``ffea6e1``: as ``top, staged write``, the old value without forwards and the clear's sum selected after saturation; 8 threads
     - detailed routing, judged at global route
     - not counted
     - 2,729.28 x 1,773.66
     - -0.425 / -5.4 (global route, after repair)
     - not judged
     - 0 (global route)
     - not judged
     - Top closure, fifth pass
   * - top, kept prefix levels
     - ``sic_top``, ``eed0f20``: the XPIC's prefix adders with each level a module and Baugh-Wooley multipliers, on the staged write without forwards and the partition of ``top, reset third stage``; 8 threads
     - GDS; full sign-off
     - 41,711
     - 2,809.92 x 1,773.66
     - -0.009 (global route, after repair); +0.135 routed, sign-off's parasitics; +0.117 after the ECO stage; +0.11664 at sign-off
     - -0.016672 (sign-off, fast, one endpoint: ``u_east_station/station_xpic_step[2]``)
     - 0 (global route)
     - 0 (DRC and LVS pass at sign-off), 0 antenna nets
     - Top closure, sixth pass
   * - top, hold stage
     - ``sic_top``, the hold stage of ``48ef9fc`` with the wires of the top pins' nets removed too: hold repair and incremental routing on the ECO stage's database of ``top, kept prefix levels``; 8 threads
     - detailed routing, stopped
     - 41,711
     - 2,809.92 x 1,773.66
     - +0.117 (estimate after repair)
     - +0.052 (estimate after repair)
     - not judged
     - 411,459 after the first iteration
     - Top closure, sixth pass
   * - top, ECO hold margin
     - ``sic_top``, the ECO stage with a hold margin of 0.15 ns on the route stage's database of ``top, kept prefix levels``; 8 threads
     - GDS; ``signoff --only lock,slack``
     - 41,711
     - 2,809.92 x 1,773.66
     - +0.1263 at sign-off
     - +0.148 (estimate after repair); -0.011 rerouted, sign-off's parasitics; -0.010961 at sign-off (same endpoint)
     - 0 (global route)
     - not judged
     - Top closure, sixth pass
   * - top, restart and reset mends
     - ``sic_top``, ``f2c355e``: the alignment pointer and XPIC history mends, the APB side's pclk-timed resets, delay gates into the east station; partition rebuilt from committed files; 8 threads
     - GDS
     - 42,494
     - 2,813.28 x 1,773.66
     - -0.202 (global route, after repair); -0.374 routed, sign-off's parasitics; +0.042 estimate after repair; -0.263 rerouted
     - +0.075 rerouted, sign-off's parasitics
     - 0 (global route)
     - 0 after detailed routing
     - Top closure, seventh pass
   * - top, product skew
     - ``sic_top``, the ECO stage with the XPIC products' clocks delayed, on the route stage's database of ``top, restart and reset mends``; 8 threads
     - GDS; full sign-off
     - 42,494
     - 2,813.28 x 1,773.66
     - +0.064 estimate after repair; -0.108 rerouted; -0.10803 at sign-off
     - +0.074 rerouted, sign-off's parasitics; met at sign-off
     - 0 (global route)
     - 0 (DRC and LVS pass at sign-off)
     - Top closure, seventh pass
   * - top, operand copies
     - ``sic_top``, ``dff34b8``: second registers for the XPIC's coefficient and regressor operands, the error's regressor select registered a clock ahead; 8 threads
     - GDS; full sign-off
     - 42,164
     - 2,820.00 x 1,773.66
     - no violation at global route after repair; +0.120 routed, sign-off's parasitics; +0.101 rerouted; +0.10085 at sign-off
     - +0.075 rerouted, sign-off's parasitics; +0.074961 at sign-off
     - 0 (global route)
     - 0 (DRC and LVS pass at sign-off), 0 antenna nets
     - Top closure, seventh pass
   * - top, outline 30
     - ``sic_top``, RTL and flow of ``39a3ea2``, margins 30.24 um, west band 200 um, 4 threads
     - global route
     - 36,750
     - 2,699.52 x 1,733.34
     - not judged
     - not judged
     - 0 at the first routing, then GRT-0232 after repair
     - not routed
     - Top closure, second pass
   * - path, leak ECO
     - ``sic_path_eco``, the leak ECO stage on the database of ``path, rebuilt``, run 7 at commit ``10ea599``, 4 threads
     - GDS, signed off
     - 34,364
     - 950.88 x 816.48
     - +0.152 / 0 (sign-off, slow); -2.616 / -47.3 in run 3 (commit ``4daf941``), -4.851 / -145.8 in run 1 (commit ``754f431``)
     - +0.050 (sign-off, fast)
     - 0 (global route)
     - 0 router violations, 0 DRC (sign-off's deck), 0 antenna nets; run 1: 9,545 router and 30,092 DRC faults, the minimum-area patches dropped
     - Leak ECO on the signed-off partition
   * - path, leak ECO scan
     - ``sic_path_eco``, the leak ECO stage at commit ``82711ef`` on the database of ``path, rebuilt``, new registers as scan flops on the chains, 4 threads
     - GDS, signed off
     - 34,364
     - 950.88 x 816.48
     - +0.020 / 0 (sign-off, slow; a frozen coefficient write); leak paths +0.204 and above
     - +0.073 (sign-off, fast)
     - 0 (global route)
     - 0 router violations, 0 DRC, 0 antenna nets; scan shift passes, chains of 554, 558, 558 and 558 flops
     - Leak ECO registers on the scan chains
   * - path, SRAM diodes
     - ``sic_path``, a diode beside each of the SRAM's 154 inputs before global routing, commit ``9750d8e``, 8 threads
     - GDS, signed off
     - 32,120
     - 950.88 x 816.48
     - +0.247 / 0 (sign-off, slow)
     - +0.035 (sign-off, fast)
     - 0 (global route)
     - 0 router violations, 0 DRC, 0 antenna nets; antenna on the GDS: no gate over 220, one mux at 200.8
     - SRAM input diodes and the antenna check on the GDS
   * - path, leak ECO, SRAM diodes
     - ``sic_path_eco``, the leak ECO stage at commit ``6848aa9`` on the database of ``path, SRAM diodes``, 4 threads
     - GDS, signed off
     - 34,364
     - 950.88 x 816.48
     - -0.065 routed, sign-off parasitics; +0.062 after sizing; +0.054 / 0 (sign-off, slow)
     - +0.062 (sign-off, fast)
     - 0 (global route)
     - 0 router violations, 0 DRC, 0 antenna nets; antenna on the GDS: no gate over 200; scan shift passes
     - SRAM input diodes and the antenna check on the GDS
   * - top, SRAM diodes
     - ``sic_top``, RTL of ``dff34b8``, a diode beside each of the four SRAMs' 616 inputs before global routing, on ``path, SRAM diodes``; route stage at ``9750d8e``, ECO and final stages at ``6848aa9``; 8 threads
     - GDS; full sign-off
     - 42,156
     - 2,820.00 x 1,773.66
     - +0.091 at global route after repair; +0.166 routed, sign-off parasitics; +0.162 rerouted; +0.16178 at sign-off
     - +0.078 rerouted, sign-off parasitics; +0.077643 at sign-off
     - 0 (global route)
     - 0 (DRC and LVS pass at sign-off), 0 antenna nets; antenna on the GDS: no gate over 220, a delay gate on ``err_data[5]`` at 200.6 and the partition's mux at 200.8
     - SRAM input diodes and the antenna check on the GDS
   * - checks
     - both
     -
     -
     -
     -
     -
     -
     -
     - Checks seen to fail

Cell counts include the synthesis buffers, which the floorplan removes
before the cells are sized into the rows.

.. image:: sic_path_routed.png
   :alt: routed partition, SRAM at the north-east corner, pins on the west edge

.. image:: sic_top_cts.png
   :alt: top after the clock tree, run s8, four partitions in a 2x2 cluster between the west and east bands, a dense block of flops at the east band's west edge beside the channel

.. image:: sic_top_spread_placed.png
   :alt: top after placement with the moved cells spread at the placement density, the dense block gone

The pictures are written by ``make pictures`` (``flow/common/picture.py``)
from the routed partition and from the top after its clock tree; the
second top picture comes from the placed database of the explore run in
``runs/top_route_second.rst``, section 8, written by the same script. The
top after its clock tree is run ``s8`` (commit ``534633f``), whose cells
were moved to the band's edge. Flops are red, buffers green, other cells
blue, SRAMs grey and partitions violet; rows are pale blue and placement
blockages beige. The routed top is the final database of run ``top, SRAM
diodes``, drawn by ``flow/common/picture.py``. Two more pictures show
the SRAM diodes (orange): beside the partition's SRAM in run ``path, SRAM
diodes``, and beside the west band's upper SRAM in run ``top, SRAM
diodes``.

.. image:: sic_top_routed.png
   :alt: routed top of run top, SRAM diodes, four partitions in a 2x2 cluster between the west and east bands

.. image:: sic_path_sram_diodes.png
   :alt: north-east corner of the routed partition of run path, SRAM diodes, the SRAM in grey and its 154 diodes in orange in the first row below its halo

.. image:: sic_top_sram_diodes.png
   :alt: west band's upper SRAM of run top, SRAM diodes, its diodes in orange in the column of rows beside its halo on the east, where its pins face

.. image:: sic_top_bins_routed.png
   :alt: top of run e after detailed routing in an explore run, cells coloured by module, the moved cells in bins beside the east band's west edge

.. image:: sic_top_combiners_spread.png
   :alt: east band of run top, reset third stage after placement, the combiners' cells in orange scattered over about 480 um beside the channel's east mouth

.. image:: sic_top_combiners_anchored.png
   :alt: east band of run top, anchored second stage after placement, each combiner's cells in orange in one block at the band's edge beside its estimate pins

The two east-band pictures come from the placed databases of runs ``top,
reset third stage`` and ``top, anchored second stage``, with the combiners'
cells in orange (``runs/top_closure_fourth.rst``, section 5).
