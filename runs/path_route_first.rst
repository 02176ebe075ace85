Partition routed, first time
============================

We took the placed partition of run ``path, closed`` through the clock tree,
global routing and detailed routing with the committed configuration, by
calling the flow's own stages on a copy of the placed database (``make -f
$FLOW_HOME/Makefile DESIGN_CONFIG=flow/sic_path/config.mk ... do-cts do-grt
do-route`` at 8 threads into ``build/trial_route``). The project's Makefile
does not yet have these stages. The run took 30.7 minutes.

Result
------

Detailed routing converged to no violation, and neither router left an
antenna violation (42 diodes from global routing, 3 more in detailed
routing)::

    [INFO DRT-0199]   Number of violations = 32.     (first pass after repair, iteration 0)
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow, with Metal2 at 62% and Metal3 at 56% of
their resources. Setup read -0.097 ns after the tree and -0.128 ns (TNS
-0.35 ns) at global routing, with placement and global-route parasitics;
hold read 0.071 ns at global routing after repair.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow or violations
   * - placement (ideal clocks)
     - 0.060
     - not judged
     - not routed
   * - clock tree
     - -0.097
     - -1.342 before repair
     - not routed
   * - global route
     - -0.128
     - 0.071
     - 0
   * - detailed route
     - not extracted
     - not extracted
     - 0 violations, 1,052,171 um of wire, 190,490 vias

Not checked
-----------

No parasitics were extracted and no sign-off timing, power, IR drop, DRC or
LVS was run on this database, and no GDS was written. The reported clock
skew of 1.23 ns includes the SRAM's clock pin and is not read as the
registers' spread. The database is not kept.

Through the Makefile
--------------------

The stages then went into the Makefile as ``make path-route`` (clock tree,
global and detailed routing) and ``make path-final`` (fill, final report and
GDS), and ran from the same placement at 8 threads: 88 s for the tree,
1,415 s for routing and 156 s for the finish. Detailed routing again ended
with no violation and no antenna violation. The flow's own final report,
with its estimated parasitics and both corners loaded, reads setup WNS
+0.437 ns and hold WNS +0.031 ns, 61.7% utilization with the SRAM, and
0.177 W. These are the flow's figures, not sign-off's; the database
(``build/flow/sic_path/results/6_final.odb``) and its GDS are ready for the
first ``signoff run signoff/sic_path.toml``, which has not been run.
