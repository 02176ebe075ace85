Top closure, second pass: hold on the crossings, adders, gated branches, the ECO's routing
=========================================================================================

This record follows ``runs/top_closure_first.rst``, whose routed top (run
``top, crossings``) failed sign-off on setup (-0.910 ns), hold (-0.042 ns on
a crossing held whole), eight SRAM outputs over 64 fF, the ``pclk`` root's
fanout of 16, and 9,062 minimum-area faults. Slacks are in ns at the slow
corner in func. Both runs here used 8 threads, now the top's fixed count.

1. Run ``top, crossings 2``
---------------------------

Commit ``ad88f55`` put four changes into the flow:

- Every crossing into a cell ends on a ``buf_4`` at the far band's edge,
  also with a single load, so that hold repair can buffer the short net
  between that buffer and the landing register. The crossing itself stays
  dont_touch.
- ``CAP_MARGIN`` = 30 at every repair. Global route's repair had left all
  but two SRAM outputs under the 64 fF limit, and the routed
  ``u_capture/g_polarization[0].u_sram/u_macro/A_DOUT[18]`` read 87.1 fF
  with one load 290 um away.
- Clock buffers over a fanout of 8 are split after the tree. The tree
  builder puts a buffer on an H-tree branch only where the branch is longer
  than ``CTS_BUF_DISTANCE``, and the compact ``pclk`` tree had no level
  between its root and its fourth level. This run's ``pclk`` tree came out
  with a root fanout of 8, so the step split nothing here.
- The ECO stage puts a diode beside each gate of the nets that the route
  stage left over the antenna rule, then routes once (no antenna round).
  Its first start stopped on ``cfg_rdata_vv[19]``: the stage stripped the
  backslashes of the report's names, which the database keeps
  (``bf7b61e``).

.. list-table::
   :header-rows: 1

   * - item
     - run ``top, crossings`` (``5e7461e``)
     - run ``top, crossings 2`` (``ad88f55``, ECO at ``bf7b61e``)
   * - cells at synthesis
     - 36,460
     - 36,950
   * - nets between the bands
     - 231
     - 222, 219 with a far buffer
   * - after placement (flow report)
     - -0.09 / -0.77
     - -0.23 / -2.39
   * - global route, after repair (flow report)
     - -0.855
     - -0.77 / -200.6
   * - routed, sign-off's parasitics (ECO stage)
     - -1.012 / -79.4
     - -1.517 / -26.4
   * - after the ECO stage (its extraction)
     - -0.910 / -64.3
     - -0.887 / -19.3, 37 diodes, 151 cells changed
   * - sign-off setup
     - -0.910, 311 endpoints
     - -0.887, 60 of 7,243 endpoints, -19.34 in all
   * - sign-off hold
     - -0.042 on the ``err_delay`` crossing
     - +0.098 (fast), no miss
   * - electrical
     - 8 SRAM outputs, ``clkbuf_0_pclk`` fanout 16
     - pass
   * - antenna
     - pass
     - 14 nets, ratios 234 to 302 against 200
   * - routing / DRC
     - 9,062 / 35,130 minimum-area faults
     - 7,509 Metal2 and 1,271 Metal3 minimum-area faults / 30,200 M2.d, 4,522 M3.d, 1,005 M4.d, 2 M2.b

Hold and the electrical faults are closed. The worst setup path was now
``u_combiner_h/station_q[1]`` to ``u_combiner_h/y[14]``.

2. What global route showed
---------------------------

Timed on the run's global routes (``read_guides``, ``estimate_parasitics
-global_routing``, sign-off's 1.12 capacitance scaling), 607 endpoints
missed, 465 of them the XPIC's tap registers. The same paths were timed on
the synthesized netlist without wires to separate logic from wire:

.. list-table::
   :header-rows: 1

   * - path
     - at synthesis (arrival, no wire)
     - at global route
   * - ``u_xpic/low_v_qq[8]`` to ``u_xpic/total_h_i[31]`` (filter sums)
     - 6.73 ns, 66 points
     - -0.71, 47 cells, ``nand3`` carry chains
   * - ``u_xpic/delta_i[1]`` to ``u_xpic/g_tap[5].value_i[7]`` (coefficient write)
     - 5.92 ns
     - -0.48
   * - ``u_combiner_h/station_q`` to ``u_combiner_h/y``
     - 2.71 ns
     - -0.77 (flow report), a ``nor2_1`` driving 90 fF at a 1.14 ns slew

Three causes follow:

- **Carry chains in the XPIC.** The platform's area script maps with a
  delay relaxation of 0.9 (``map -B 0.9``), and the sums' adders came out
  as ripple chains. We tried three other routes at synthesis and dropped
  them. ``SYNTH_WRAPPED_OPERATORS`` stops in ``abc_new`` (``ERROR: Module
  `sic_path' is used with parameters but is not parametric!``, the
  partitions' black box). The area script without the relaxation gave
  5.79 ns on the sums, and ``ABC_AREA`` = 0 gave 6.42 ns with 9% more area.
- **The combiner spread along the band's edge.** Cells that global
  placement left over the cluster enter the east band at their own
  heights, and ``u_combiner_h`` lay over 240 x 500 um, with ``y`` 300 um
  from its stations.
- **Gated tap branches clocked early.** Each tap register's clock comes
  through its clock gate, which the tree builder balances with the other
  gate-tree sinks, while the XPIC's free registers hang on the deeper
  register tree. The worst tap register was clocked 0.43 ns before its
  launching register (2.135 against 2.568 ns), and the tap registers
  0.2 ns before the XPIC's free registers on the mean.

3. Changes
----------

- ``cc86b37``: the filter sums are carry-save trees of nine words into a
  parallel-prefix adder, and the coefficient write and the rounding shift
  use the same adder. At synthesis the sums now take 5.30 to 5.95 ns and
  the coefficient write 5.29 to 5.58 ns (the mapping of the whole XPIC
  moves with each change). The bench passes, bit-exact. Mutants are 28 of
  30 and 17 of 20, with the same five survivors.
- ``b547f8e``: a combiner's cells moved east enter at their module's mean
  height, and each clock gate gets buffers in front of its clock pin while
  its registers' mean arrival lies ahead of its module's free registers,
  after the tree and again in the ECO stage on sign-off's parasitics.

A trial of the RTL change and the combiner's entry height, to global route
at 4 threads and outside the run table, gave on its global routes:

.. list-table::
   :header-rows: 1

   * - path
     - run ``top, crossings 2``
     - trial
   * - combiner ``y``
     - -0.77
     - +1.947
   * - filter sums
     - -0.71
     - -0.244
   * - worst tap register
     - -0.48
     - -0.568, clocked 0.43 ns early (the gate balance was not yet in)
   * - endpoints missing
     - 607
     - 551, 453 of them tap registers

4. The ECO stage's routing
--------------------------

Run ``top, crossings 2`` routed only once in its ECO session and still lost
every minimum-area patch: the route stage's database has 62,494 patch
rectangles in its nets, the ECO stage's output none. The earlier record
put the loss down to a second routing in one session, and that is not the
whole cause. The stage now writes its database with the global routes
(``5_4_eco_grt.odb``) and routes in a session of its own
(``flow/sic_top/eco_route.tcl``), as the route stage does. The 14 antenna
nets after its routing were at ratios of 234 to 302, at least 1.67 times
what their global routes gave with a 30% margin, so the margin is now 60%.
The comment on ``TOP_ECO_ANTENNA_ROUNDS`` in ``flow/sic_top/route.mk``
still gives the earlier cause. It is left as it is, since editing that file
reruns the route stage.

The gate balance named its buffers from the gate's escaped name, and the
backslash stopped the ECO stage's SPEF read. The run started again from
the tree (``a61c9ca``).

5. Partition budgets
--------------------

The 64 budgeted partition pins without a timed path in flat timing are
``cfg_wdata[15:8]`` of each instance, at both ends of the check. The
partition's final netlist connects none of those bits, since no register
of the partition is wider than 8 bits. Flat timing now fails a budgeted pin
without a timed path unless the partition's netlist never names it. Bits
7 and 1 of ``cfg_wdata`` and ``scan_in[0]``, which the netlist does name,
were seen to be held as connected.

The ``scan_in`` and ``scan_out`` breaches in func (16 and 14 pins at 3.6
to 3.7 ns against 2.98 ns) come from the top's own constraint. The top
gives its core scan ports the same 2.98 ns in func that the partition
budgets, relative to the top's clock, so the port buffer, the wire to the
partition pin and the difference between the top's and the partition's
clock arrival (3.35 against 2.94 ns) all fall outside the budget. Deriving
the two budgets again means a new partition sign-off at a changed budget,
which the frozen partition does not allow before its ECO. They stay open.

6. Run ``top, prefix adders``
----------------------------

Commits ``a61c9ca`` (flow) and ``404337d`` (ECO stage), 8 threads, with
the RTL of ``cc86b37``. The ECO stage was first started without the
second session and stopped twice (the backslash in the gate buffers' names,
then a clash with the tree stage's buffer names), so the run below is the
tree, routing and ECO stages of the final commits.

.. list-table::
   :header-rows: 1

   * - item
     - run ``top, crossings 2``
     - run ``top, prefix adders``
   * - cells at synthesis
     - 36,950
     - 36,750
   * - after placement (flow report)
     - -0.23 / -2.39
     - +0.27 / 0.00
   * - clock gate buffers after the tree
     - none
     - 9; ``clkbuf_0_pclk`` split in two (16 loads)
   * - global route, after repair (flow report)
     - -0.77 / -200.6
     - -0.50 / -157.3, 0 overflow
   * - routed, sign-off's parasitics (ECO stage)
     - -1.517 / -26.4, hold +0.026
     - -0.466 / -9.3, hold -0.005
   * - ECO stage, after repair
     - -0.725 / -11.7
     - -0.453 / -4.5, hold +0.100, 10 more gate buffers, 65 diodes, 163 cells changed
   * - ECO stage, rerouted
     - -0.887 / -19.3
     - -0.559 / -6.0, hold +0.070, 17 antenna nets
   * - sign-off setup, with the ECO stage
     - -0.887, 60 endpoints
     - -0.559, 15 of 7,243 endpoints, -6.04 in all
   * - sign-off hold, with the ECO stage
     - +0.098
     - +0.070
   * - routing and DRC, with the ECO stage
     - 9,116 faults in the routing check (minimum area but 6) / 35,729 DRC
     - 9,030 faults in the routing check (minimum area but 8) / 35,658 DRC

The second session did not bring the patches back: the ECO stage's
database again had none, and sign-off counted 7,394 Metal2, 1,248 Metal3
and 380 Metal4 minimum-area faults. The cause is not settled at the top.
On the partition's leak ECO, writing the database after the stage's own
extraction dropped the patches, and writing it before kept them
(``runs/path_eco.rst``). The top's routing session extracts before it
writes, so that is the likely cause here too. It has not been tried on the
top. We took the
route stage's database through the final stage and sign-off as well
(section 7).

7. The route stage's database
-----------------------------

The same run's route stage database, without the ECO stage, through the
final stage (``do-finish do-gds``) and sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - with the ECO stage
     - route stage's database
   * - setup, func, slow
     - -0.559, 15 endpoints, -6.04 in all
     - -0.466, 32 of 7,243 endpoints, -9.31 in all, worst ``u_combiner_h/station_est_i[4]`` to ``u_combiner_h/y[5]``
   * - hold, fast
     - +0.070
     - -0.005 on ``u_cfg_bridge/err_delay[3]`` to ``u_east_station/station_err_delay[3]``; -0.013 at the output ``scan_out[3]`` from ``u_path_hh``
   * - antenna
     - 17 nets
     - 32 nets, ratios up to 592.5 (``cfg_addr[0]`` at ``place13001/A``)
   * - routing check / DRC
     - 9,030 / 35,658
     - 0 / 0
   * - electrical, LVS, grid, IR, gate-level simulation, equivalence
     - pass
     - pass (IR 0.188% of VDD)
   * - power on the workload
     - 180.3 mW
     - 180.0 mW

On the route stage's database, flat timing (``make flat-timing``) gave
setup -0.466 ns (func, slow, 34 endpoints) and hold -0.007 ns (fast, one
endpoint). The partition budgets exceeded in func at the slow corner fell
from 86 to 32: no ``est_data`` pin is over its budget now, and what is left
is 16 ``scan_in`` and 12 ``scan_out`` pins (section 5), 3 ``scan_in``
minimums and one ``rst_n``. The new untimed-pin test failed in shift on
``rst_n`` (min) of every instance, a pin the partition's netlist does
connect. That is open. The IR sum was 0.308% (VDD), scan shift passed
through every chain (1,115, 1,115, 1,115 and 71 flops of the top's own
chains), and the floorplan check gave the top 39.8% by the requirement's
definition (475,088 um2 of cells at the floorplan, so 54% would give
4,527,959 um2).

The ECO stage gains hold and halves the antenna nets, and it costs 93 ps
of setup and every minimum-area patch. The flow's final stage therefore
takes the route stage's database unless ``TOP_ECO_STAGE`` = 1, and
``make top-eco`` still runs the stage on its own.

8. A smaller outline
--------------------

Run ``top, outline 30`` (the RTL and flow of ``39a3ea2``, 4 threads) took
the margins to 30.24 um (72 tracks a layer) and the west band to 200 um.
The die came to 2,699.52 x 1,733.34 um (4,679,166 um2). The first global
routing had no overflow, on 25.8% of the resources:

::

    Metal2          276509         98227           35.52%             0 /  0 /  0
    Metal3          327721        120981           36.92%             0 /  0 /  0
    Total          1361701        351831           25.84%             0 /  0 /  0

After the repair and 130 antenna diodes, the incremental routing stopped
with ``[ERROR GRT-0232] Routing congestion too high``. The outline stays at
2,729.28 x 1,773.66 um. At 4,679,166 um2 the trial was still over the
4,510,000 um2 goal, which needs the 20 um margins and the west band at its
cells' width.

9. What was not run
-------------------

- No third outline was tried.
- Flat timing, the IR sum and scan shift ran on the route stage's database
  only (section 7).
