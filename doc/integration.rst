Proxima-SIC integration notes
=============================

``sic_top`` holds four placements of the hardened partition ``sic_path``
(HH, VH, HV, VV in a 2x2 cluster) between a west and an east band of the
top's own logic. Both levels are handed on as views written from their
routed databases by ``make handoff``. Every SRAM input at both levels has
an antenna diode beside it, and at the top so has every partition input
and every gate that a partition output drives. The top's own input ports
have none: the chip's metal on a net into ``sic_top`` adds to the ratio
of the top's gates on it, and with the top's metal alone the antenna
check on the GDS reads a delay gate on ``err_data[5]`` at 200.6 against
the kit's 200 (Verification plan, Project checks).

The partition's figures below were measured on the frozen partition's
database of run ``path, rebuilt`` (SIGNOFF PASS), written out with ``make
handoff-path HANDOFF_PATH_DIR=build/flow/sic_path``. Where the top is named,
they come from the routed top of run ``top, crossings`` (commit
``5e7461e``, before the leak ECO), unless the text names run ``top, y
skew``. ``make handoff`` on its defaults, the ECO partition of run ``path,
leak ECO`` and the top of run ``top, y skew`` assembled around it, builds
both levels and passes its own check of the views against each other.

Partition abstract
------------------

The abstract is a ``CLASS BLOCK`` macro of 950.88 x 816.48 um. Every one of
its 135 signal pins is on Metal3 on the west edge of the master (R0), at a
pitch of 5.46 um. Metal1 to TopMetal1 are obstructed over the whole routed
area, so the top routes around the partition and joins its supplies from
TopMetal2 only. The pins stand in this order from the south:

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - y (um)
   * - ``err_valid``, ``err_data``
     - 21
     - 42.42 to 151.62
   * - ``ref_valid``, ``ref_data``
     - 21
     - 157.08 to 266.28
   * - ``est_valid``, ``est_data``
     - 33
     - 271.74 to 446.46
   * - ``clk``, ``rst_n``
     - 2
     - 451.92, 457.38
   * - ``cfg_rdata``
     - 24
     - 462.84 to 588.42
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - 24
     - 593.88 to 719.46
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 10
     - 724.92 to 774.06

The orientations of the top (HH R0, VH MY, HV MX, VV R180) face the west
column's pins to the west band and the east column's to the east band
(Specification, Floorplan). The ports and their meaning are listed in the
interface description (section Partition ports).

Port budgets
------------

Every partition port is registered at the partition boundary, so each
budget is a pin-to-register or register-to-pin path inside the partition.
The delays below are the time left outside the partition. They count from
the mean clock arrival at the partition's registers, and each port is
driven by an ``sg13g2_buf_4`` and loaded with 10 fF in the partition's
sign-off. ``func`` runs ``clk`` at 7.44 ns, ``shift`` at 20 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - func
     - shift
     - what the top spends it on
   * - ``ref_data``, ``ref_valid``, ``err_data``, ``err_valid``, ``rst_n``
     - in
     - 3.72 ns (50%)
     - 3.72 ns
     - the top's register, its buffers and the channel crossing
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 5.21 ns (70%)
     - 5.21 ns
     - the configuration bus, unbuffered across the margins
   * - ``est_data``, ``est_valid``, ``cfg_rdata``
     - out
     - 4.46 ns (60%)
     - 4.46 ns
     - the combiner adders, the bridge's entry registers, the east read bus
   * - ``scan_in``
     - in
     - 4.98 ns; earliest -0.1 ns
     - 10.0 ns; earliest -0.1 ns
     - 40% of the period at the top's scan pins, and 2.0 ns for the wires and buffers from them
   * - ``scan_out``
     - out
     - 4.98 ns
     - 10.0 ns
     - 40% of the period at the top's scan pins, and 2.0 ns for the wires and buffers to them
   * - ``clk``, ``scan_en``, ``test_mode``
     - in
     - none
     - none
     - static in each mode, or the clock

The budgets and their reasons are derived in the specification (section
Port budgets). On the routed top of run ``top, crossings``, flat timing of
both levels found 86 of the 748 budgeted pins over their budget in func at
the slow corner, worst ``u_path_vh/est_data[0]`` at 7.382 ns against 4.46.

Clock
-----

Each partition has its own tree below its ``clk`` pin. The insertion delay
that the top's tree builder balances against is the clock-tree-path arc of
the partition's timing view. The register arrivals are taken with the
partition's sign-off SDC for func (``sg13g2_buf_4`` on ``clk``, 5% late
derate) on the hand-off's SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - view, clock-tree path, rise
     - registers, early min
     - registers, late mean
     - registers, late max
   * - slow
     - 1.113 to 1.280 ns
     - 1.271 ns
     - 1.534 ns
     - 1.582 ns
   * - typical
     - 0.721 to 0.831 ns
     - 0.807 ns
     - 0.976 ns
     - 1.010 ns
   * - fast
     - 0.510 to 0.578 ns
     - 0.552 ns
     - 0.665 ns
     - 0.683 ns

The 2,130 clock pins are the 2,129 registers and the SRAM. Without the late
derate the mean is 1.461 ns at the slow corner, which is the sign-off run's
clock latency figure. The views that the top was built with (the flow's
own, on the nominal extraction at every corner) give 1.102 to 1.260 ns at
the slow corner and 0.515 to 0.587 ns at the fast one. The typical views
are the same.

The tree's allowance is the time from a partition's ``clk`` pin to the mean
arrival at the top's own registers. On the routed top of run
``top, crossings`` (hand-off scripts on that database, late arrivals):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, late mean
     - HH, HV pin
     - VH, VV pin
     - allowance west
     - allowance east
   * - slow
     - 3.482 ns
     - 1.713, 1.682 ns
     - 2.064, 2.063 ns
     - 1.77 to 1.80 ns
     - 1.42 ns
   * - typical
     - 2.336 ns
     - 1.119, 1.096 ns
     - 1.457, 1.457 ns
     - 1.22 to 1.24 ns
     - 0.88 ns
   * - fast
     - 1.693 ns
     - 0.800, 0.781 ns
     - 1.094, 1.094 ns
     - 0.89 to 0.91 ns
     - 0.60 ns

The allowance is larger than the partition's insertion at every corner, by
0.5 ns in the west column and 0.15 ns in the east at the slow corner, so
the partitions' registers are clocked ahead of the top's. These figures
leave out the clock nets that the top's SPEF does not annotate (see Open
items), and they have not been measured on a top assembled around the
patched partition.

Supplies and IR drop
--------------------

The partition has one supply, ``VDD`` and ``VSS``, with pins on TopMetal1
only: 18 vertical ``VDD`` stripes and 19 ``VSS`` stripes, 2.2 um wide at a
50.4 um pitch, running the height of the core. The SRAM inside is fed by
the partition's own Metal5 straps. The top's TopMetal2 straps run on across
the partitions and drop to these pins through vias alone (a macro grid with
only a connection from TopMetal1 to TopMetal2).

Static IR drop is shared as 1.5% in the partition and 1.5% in the top, 3%
per rail in all. The partition's sign-off run ``path, rebuilt``, with ideal
supplies on its pins, measured:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst cell
   * - ``VDD``
     - 1.44 mV, 0.120%
     - ``u_lms.bank_sample[23]`` register at (935.1, 582.6)
   * - ``VSS``
     - 0.89 mV, 0.074%
     - ``clkbuf_leaf_237_clk_regs`` at (436.1, 215.1)

The top's own drop on run ``top, crossings`` was 0.221% (``VDD``), so a
cell inside a partition saw 0.341% (``make ir-total``).

Reset and scan
--------------

``rst_n`` of each partition is the core reset after the top's synchronizer,
one second stage per band, and each partition takes the copy of its
column's band. ``test_mode`` bypasses the synchronizer. Inside the
partition ``rst_n`` is an asynchronous reset, and its budget is that of the
data inputs (3.72 ns). The partition's worst setup path at sign-off runs
from ``rst_n`` to the enable of a coefficient group's clock gate.

Each partition has four scan chains on ``clk`` of 532, 532, 532 and 533
flops, each ending in a port buffer at its ``scan_out`` pin. In the ECO
partition the chains also hold the ECO's new registers and have 554, 558,
558 and 558 flops, with the same last flops. The top wires them to its own
scan ports:

.. list-table::
   :header-rows: 1

   * - instance
     - top ``scan_in``, ``scan_out``
   * - ``u_path_hh``
     - 3:0
   * - ``u_path_hv``
     - 7:4
   * - ``u_path_vh``
     - 11:8
   * - ``u_path_vv``
     - 15:12

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 20 ns.
In func both are 0 by case analysis. Capture is not a signed-off mode.

Leak ECO
--------

The coefficient leak is an ECO on the signed-off partition. It adds the
5-bit ``LEAK`` register at configuration address 0x06 (offset 0x18 in each
partition's APB window), reset to 0, which leaves the partition bit-exact
with the frozen design. With ``LEAK`` set, each tap that an update writes
decays by about ``2**-LEAK`` of itself. The tap is read three clocks before
its write instead of two, and the first coefficient is still written at
clock 7 of an error. The arithmetic and timing are given in the
specification (section Coefficient leak), and the register in the
interface description (section Partition registers).

No port changes. The patched partition is signed off by ``signoff run
signoff/sic_path_eco.toml`` on ``build/flow/sic_path_eco``, with the port
budgets, modes and limits of the frozen partition, the partition bench of
the leak's timing as an extra bench, and a ``[frozen]`` comparison against
the frozen partition's database that keeps the ports, pins, pin order and
outline. The top around it is signed off by ``signoff run
signoff/sic_top_eco.toml`` on ``build/flow/sic_top_eco``, which keeps the
top's ports, pins, pin order, outline, netlist and placement. The function
side passes (``make eco-checks``). The ECO stage (``make path-eco``, run records ``runs/path_eco.rst`` and
``runs/path_eco_scan.rst``) copies 2,100 cells into the signed-off
database, among them 99 new registers, removes 776 dead cells and routes
the partition again on its placement. The new registers are scan flops
(``sg13g2_sdfrbpq_1``), and each is stitched in front of a nearby member of
the nearest chain that has room, so the chains stay within four flops of
each other. Its sign-off passes with setup +0.054 ns at the slow corner and
hold +0.062 ns at the fast corner (SIGNOFF PASS, run ``path, leak ECO,
SRAM diodes``). The scan shift through the ECO partition's four chains passes
(``make scan-shift-eco``), with no scan flop off a chain.

The ECO partition's LEF abstract equals the frozen one byte for byte, so
the top keeps its database, and ``make top-leak`` only merges the ECO
partition's GDS into the top's. Timed with the ECO partition's views, the
top of run ``top, SRAM diodes`` meets setup (+0.16046 ns) and hold
(+0.077643 ns) at every corner in both modes (``signoff run
signoff/sic_top_eco.toml``), so no repair of the top was needed. Its
``[frozen]`` check can't run, because the start database and the final one
are the same file content, and is listed as open.

Hand-off files
--------------

``make handoff`` writes each level into ``build/handoff/<level>/``. It
takes the level's build folder as ``HANDOFF_PATH_DIR`` (default
``build/flow/sic_path_eco``) and ``HANDOFF_TOP_DIR`` (default
``build/flow/sic_top_eco``), and times the top's partitions by the views in
``HANDOFF_PARTITION_VIEWS`` (default the partition folder's ``abstract``).
Each target fails on a missing input, and ends with a check of the views
against each other.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the flow's final GDS, SRAM and cells merged in (at the top, the partitions too)
   * - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` of the routed database
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner a session, on that corner's SPEF with propagated clocks and no driving cell
   * - ``<level>.v``
     - the routed netlist, without fill, tap and antenna cells
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX with the kit's rules and sign-off's via resistances, the slow and fast corners at 1.12 and 0.88 times the nominal capacitance (``*C_UNIT``)
   * - ``<level>_func.sdc``, ``_shift.sdc``
     - the sign-off SDC of the mode with the project's sourced files inlined
   * - ``<level>_clock.rpt``
     - clock arrivals at the registers at each corner, and at the top at each partition's ``clk`` pin

On the frozen partition the three SPEF files equal the sign-off run's
parasitics line for line, the netlist equals the flow's, and the LEF and
typical view equal the flow's abstract. The SDC sources the sign-off
helper that defines ``at_mean_arrival``, which is installed with the
``signoff`` command. Its func file read on the hand-off's slow SPEF gives
sign-off's slack at that corner (setup 0.11 ns, hold 0.18 ns).

Open items
----------

- The top misses its outline goal (5,001,721 um2 against 4,510,000), its
  utilization and its die aspect, and is SIGNOFF OPEN on the outline goal.
- ``sic_top_eco``'s ``[frozen]`` check can't run (see Leak ECO).
- The hand-off's slow and fast views use the corner's capacitance, and the
  views that the top was built and signed off with do not. The slow
  insertion differs by 11 to 20 ps and the fast by 5 to 10 ps.
- Read into OpenROAD, the top's SPEF gives warnings on clock buffers and
  nets named after a gated clock with a ``/`` in the name
  (``clkbuf_0_u_xpic/g_tap[0].gated_clk``), which the reader takes for a
  hierarchy. The partition's SPEF reads with no warning.
