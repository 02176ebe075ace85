Leak ECO on the signed-off partition
====================================

The coefficient leak (Specification, Coefficient leak) is put into the
routed and signed-off partition by a scripted stage, ``make path-eco``. The
patched RTL in ``build/eco/rtl`` is synthesized with the partition's own
settings (``make path-eco-synth``, 24 s), and ``flow/sic_path_eco/eco.tcl``
reads the signed-off ``6_final.odb``, copies the changed register cones into
it, removes the dead cells, places and repairs the new cells with every
unchanged cell locked, routes, puts diodes on the nets over the antenna rule
and fills. The flow's own final report and GDS merge then write
``6_final.odb``, ``6_final.gds``, ``6_final.spef`` and ``6_final.v``.
``make path-eco-abstract`` writes the LEF and the three timing views from it,
one corner per session. Every run here is at 4 threads.

Run 3 reached sign-off with every check passing but setup, where the leak
path missed by 2.616 ns at the slow corner. Run 7 closes it with the leak
add rebuilt in the patch and three changes to the stage (section Leak path
closure).

Cone copy
---------

``flow/sic_path_eco/cones.py`` compares the routed netlist with the patched
synthesis by random simulation: 4,096 patterns, with registers, ports and
SRAM outputs as inputs matched by name. A register input, clock-gate enable,
SRAM input or output port whose value differs is a changed sink, and its
cone is copied from the patched netlist back to registers, ports or routed
nets of equal value. A net whose ones or zeros fall under 48 patterns is
never matched, and synthesis buffers are dropped. A wrong match can't pass
unseen, because ``equiv`` proves the final netlist against the patched
synthesis.

.. list-table::
   :header-rows: 1

   * - what
     - count
   * - changed sinks
     - 257 (``cfg_rdata[4:0]``, ``current_i``, ``current_q``, and the inputs of the new registers)
   * - new registers
     - 68 (``leak``, ``leak_sampled``, ``update_leak``, ``source_leak``, ``source_i``, ``source_q``)
   * - renamed registers
     - 5 (``u_lms.select_entry[2:0]`` and ``select_group[1:0]`` are ``product_entry_stored`` and ``product_group_stored`` in the patched synthesis)
   * - cells copied
     - 1,870, and 749 routed nets reused
   * - dead cells removed
     - 779
   * - synthesized logic cells, buffers left out
     - 27,246 against 25,881 (+1,365, 5.3%)

The comparison takes 3 s, and ``equiv`` passed on both databases that
sign-off read::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  frozen       4 of 4 items passed, 79 s

The new registers are the synthesized ``sg13g2_dfrbpq_1`` and are not on a
scan chain. Their clock and reset come from the nearest routed register of
the same clock and reset whose leaf has fewer than 8 sinks.

What is not a cell ECO
----------------------

The stage started as a metal and cell ECO and had to leave it in three
places. Each is written where it happens in ``eco.tcl``.

- The router can't read its own wires back. With the wires of the changed
  nets removed and the rest kept, it stopped with ``DRT-1010
  Unsupported non-orthogonal wire`` on pin jogs at the ports (``est_data[6]``,
  ``est_data[26]``, ``cfg_rdata[9]``), then with the port nets rerouted too, on
  the SRAM's input nets (``net93``, ``net94``, ``net125``, ``net60``,
  ``net66``), after 48,417 violations half way through its first pass.
  With every signal wire removed and the stored global routes kept as
  guides, the first pass took 25 minutes, left 27,867 violations and drew
  1.45e6 um of wire, where the route stage's took 1.5 minutes and left 5,081.
  So every signal wire is removed and the partition is routed again,
  globally and in detail. The placement of the unchanged cells is kept.
- Legalized from their seeds alone, the new cells left global routing with
  overflow after 30 extra iterations. They are now spread by
  ``global_placement -skip_initial_place`` at the flow's density of 0.60 with
  every routed cell locked, which moved 1,943 cells by 0.2 um on average after
  legalization. Global routing then ended with no overflow and 1.63e6 um of
  wire (1.51e6 at the route stage).
- ``repair_antennas`` crashed (signal 11 in ``RepairAntennas::setDiodeLoc``)
  in this session, both on the global routes and after detailed routing.
  The stage puts an ``sg13g2_antennanp`` beside each gate of a net that
  ``check_antennas`` flags, and at each flagged macro pin, moves no other
  cell, and routes those nets again.

The unchanged cells keep their places. ``detailed_placement`` runs with them
``LOCKED``. Runs 1 and 3 resized no cell of the signed-off database
(``eco: ... 0 resized``), and runs 4 and 5 resized one. The repair margin
of runs 6 and 7 resized 25.

Runs
----

Run 1 (commit ``754f431``) repaired the new cells with the extracted
parasitics of the rest. The new nets had none (``EST-0027 no estimated
parasitics. Using wire load models``), so their fanout was buffered with
``buf_1`` and setup looked met. Its stage lines::

    [INFO FLW-0990] eco signed-off database: setup 0.111 ns (total 0.0), hold 0.047 ns
    [INFO FLW-0980] eco: 779 dead cells removed
    [INFO FLW-0990] eco repaired: setup 0.068 ns (total 0.0), hold 0.055 ns
    [INFO FLW-0983] eco: 2181 cells added, 779 removed, 0 resized; 3100 nets with changed pins, wires removed from 28094 nets
    [INFO FLW-0986] eco: 42 diodes beside the gates of 13 nets over the antenna rule
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -4.851 ns (total -145.8), hold 0.049 ns

It also wrote its database after its own extraction, which drops the
router's minimum-area patches. Sign-off (25 minutes)::

    fail setup/func/slow_1p08V_125C: -4.8507 ns (at least 0), u_coef.source_leak[3]$_DFF_PN0_/Q to u_coef.current_i[22]$_DFF_PN0_/D; 49 of 4363 endpoints miss, by 145.8 ns in all
    fail rules/Min_Area/Metal2: 8165 in .../routing/violations.txt
    fail rule/M2.d: 26014 of 'Min. Metal2 area (µm²) = 0.144'
    SIGNOFF FAIL sic_path_eco (not signed off): 25 passed; failed: routing, drc, slack, record

A second run repaired on placement estimates and again on the global
routes, as the flow's route stage does. It was run in a side folder and not
signed off: routed, its stage extraction read -1.071 ns, and the worst path
held two chains of 7 and 14 ``rebuffer`` cells (``buf_1``), 2.6 ns of
delay. Run 3 (commit ``4daf941``) removes those chains after setup repair and
repairs setup again without buffering, and writes the database before the
extraction::

    [INFO FLW-0990] eco cones placed, placement estimates: setup -7.448 ns (total -468.7), hold -0.019 ns
    [INFO FLW-0988] eco: 132 rebuffer cells removed
    [INFO FLW-0990] eco repaired: setup -1.788 ns (total -19.4), hold 0.103 ns
    [INFO FLW-0990] eco global routes: setup -2.149 ns (total -33.0), hold 0.111 ns
    [INFO FLW-0988] eco: 156 rebuffer cells removed
    [INFO FLW-0990] eco repaired on the global routes: setup -0.507 ns (total -1.4), hold -0.217 ns
    [INFO FLW-0986] eco: 33 diodes beside the gates of 11 nets over the antenna rule
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -2.616 ns (total -47.3), hold 0.045 ns

Removing the chains made it worse: without buffering, setup repair could
not shield the shift amount's loads, and the path lost more than the
chains had cost.

Sign-off of run 3
-----------------

``signoff run signoff/sic_path_eco.toml -j 4`` took 17 minutes. Every
check but setup and the record passed, DRC and the routing check among them::

    PASS  routing      6 of 6 items passed, 165 s
    FAIL  slack        41 of 42 items passed, 274 s
            fail setup/func/slow_1p08V_125C: -2.6161 ns (at least 0), u_coef.source_leak[1]$_DFF_PN0_/Q to u_coef.current_i[21]$_DFF_PN0_/D; 95 of 4363 endpoints miss, by 47.28 ns in all
    PASS  drc          3 of 3 items passed, 952 s
    PASS  gatesim      22 of 22 items passed, 1007 s
    SIGNOFF FAIL sic_path_eco (not signed off): 27 passed; failed: slack, record; not applicable: lock, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off partition
     - ECO, run 3
   * - setup, func, slow (WNS / TNS)
     - +0.110 / 0 ns
     - -2.616 / -47.3 ns (95 endpoints)
   * - hold, fast
     - +0.047 ns
     - +0.045 ns
   * - cell area
     - 421,280 um2
     - 437,486 um2 (+3.8%)
   * - utilization
     - 61.8%
     - 64.0%
   * - wire length
     - 1,052,350 um
     - 1,141,110 um (+8.4%)
   * - power on the workload
     - 32.3 mW
     - 33.2 mW
   * - router violations, DRC
     - 0, 0
     - 0, 0

The worst path runs from ``u_coef.source_leak[1]`` through the decode of
the shift amount, its fanout buffers and the 32-bit shift and increment to
the subtract into ``u_coef.current_i[21]``. The ABC area script maps the
shift and both adds as ripple logic, about 35 gates deep once buffered, and
the shift amount fans out to both 32-bit shifters.

Run times at 4 threads, beside an 8-thread run of the top: synthesis 24 s,
the stage 20 to 25 minutes (detailed routing about 12 of them, the
antenna round 5), final report and GDS 74 s, the three views 25 s,
sign-off 25 and 17 minutes at 4 jobs.

Leak path closure
-----------------

In run 3 the register ``current_i``/``current_q`` took
``source - rnd(source >>> source_leak)`` in one clock: a 32-bit arithmetic
barrel shifter on the 5-bit ``source_leak``, a 32-bit increment for the
rounding bit and the 24-bit subtract. With the area script and its 7.44 ns
target, ABC maps both adds as carry chains, 6.32 ns from ``source_leak`` to
``current_i`` in the synthesized netlist before any wire, and every select
bit of ``source_leak`` drives both 32-bit shifters. Routed, one
``xnor2_1`` of the shift decode took 1.45 ns into 128 fF, and the path
missed by 2.616 ns.

The fix is in the ``sic_path_coef.sv`` hunk of ``eco/leak.patch``. The
pipeline, the latencies and the semantics stay as specified:

- The rounding bit goes in as the carry of the one add. With
  ``t = c >>> (s-1)``, ``c - rnd(c, s) = c + ~(t >>> 1) + !t[0]``, so the
  increment is gone and the shifter is 24 bits wide, since a 24-bit tap
  shifted by 23 or more is all sign.
- ``LEAK - 1`` and a leak enable are registered with the tap, so the
  decrement and the zero test leave the add's clock.
- The add is a Kogge-Stone prefix adder written out, with each shifter stage
  and prefix level kept. Without the keep, ABC rebuilt it as a carry chain
  again (5.77 ns at synthesis). With it the path is 4.05 ns at synthesis,
  ABC's buffers included, which the cone copy drops.
- Each 8 bits of each part get their own copy of ``LEAK - 1`` and of the
  enable (36 registers), so that the fanout of ``LEAK`` is built ahead of
  them. With one copy for each part, routed, 2 ns of ``buf_1`` followed
  ``u_coef.g_leak[1].shift[1]``.

The new registers are renamed by synthesis: ``source_i`` and ``source_q``
are ``u_coef.g_leak[0].source`` and ``g_leak[1].source``, and the copies are
``g_leak[*].shift[14:0]`` (three copies of 5 bits) and ``g_leak[*].on[2:0]``.

The stage needed two fixes and a repair margin:

- The repair on the global routes keeps its ``rebuffer`` cells.
  ``remove_buffers`` crashed there (signal 11 in
  ``GlobalRouter::removeNet``) in the first run of the new RTL.
- The placement and global-route estimates read the new cones 0.6 to 0.8 ns
  better than the extraction after routing (runs 4 and 5). Their endpoints
  (``u_coef.g_leak*``, ``current_*``, the group clock gates and
  ``u_cfg.cfg_rdata``) are repaired against 1.02 ns of setup uncertainty,
  the SDC's 0.22 ns and 0.8 ns for the estimates, and every report is read
  without it. The repair then resized 25 cells of the signed-off database.
- Each pin that ``check_antennas`` flags on a macro gets its diode at the
  pin. In run 6 the diode beside the gate at the other end of ``net5113``
  left the SRAM's ``A_ADDR[7]`` at a ratio of 209.89 on Metal3 (at most
  200), and sign-off failed ``antenna`` on it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - repaired on the global routes
     - routed, stage extraction (WNS / TNS)
   * - 3
     - ``4daf941``
     - as above
     - -0.507 ns
     - -2.616 / -47.3 ns
   * - 4
     - ``ad90a19``
     - carry-in add, kept prefix adder, one shift copy for each part
     - +0.312 ns
     - -0.458 / -1.0 ns
   * - 5
     - ``a7e39a2``
     - one shift copy for each 8 bits
     - +0.101 ns
     - -0.500 / -4.3 ns
   * - 6
     - ``7ccb317``
     - repair margin of 0.8 ns on the new cones
     - +0.110 ns
     - +0.151 / 0 ns
   * - 7
     - ``10ea599``
     - diodes at macro pins
     - +0.110 ns
     - +0.152 / 0 ns

In run 4 the worst path ran from ``u_coef.g_leak[1].shift[1]`` through
four ``buf_1`` and an ``inv_1`` (2 ns) to the shifter and the add. In
run 5 the add read -0.19 ns, and the worst endpoints were the tap pre-read
into ``g_leak[0].source`` (-0.50 ns, the select decode behind ``buf_1``
chains) and ``cfg_rdata``. Run 6 passed every sign-off check that had run
when ``antenna`` failed, and that run was stopped. The stage lines of
run 7::

    [INFO FLW-0990] eco signed-off database: setup 0.111 ns (total 0.0), hold 0.047 ns
    cones: 350 changed sinks, 99 new registers, 0 registers removed
    cones: 2100 cells copied, 777 nets taken from the routed database
    [INFO FLW-0980] eco: 776 dead cells removed
    [INFO FLW-0990] eco cones placed, placement estimates: setup -5.353 ns (total -411.7), hold -0.008 ns
    [INFO FLW-0988] eco: 23 rebuffer cells removed
    [INFO FLW-0990] eco repaired: setup 0.049 ns (total 0.0), hold 0.104 ns
    [INFO FLW-0983] eco: 2394 cells added, 776 removed, 25 resized; 3393 nets with changed pins, wires removed from 28024 nets
    [INFO FLW-0990] eco global routes: setup -0.433 ns (total -8.9), hold 0.108 ns
    [INFO FLW-0990] eco repaired on the global routes: setup 0.110 ns (total 0.0), hold -0.217 ns
    [INFO FLW-0986] eco: 44 diodes beside the gates and macro pins of 21 nets over the antenna rule
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup 0.152 ns (total 0.0), hold 0.050 ns

Sign-off of run 7 (``signoff run signoff/sic_path_eco.toml -j 4 --record``)::

    PASS  antenna      1 of 1 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  frozen       4 of 4 items passed, 112 s
    PASS  slack        42 of 42 items passed, 616 s
    PASS  drc          3 of 3 items passed, 934 s
    PASS  gatesim      22 of 22 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1148 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_path_eco: 28 passed; not applicable: lock, rebuilt, levels, goals, faults, record

The worst setup path is now the frozen coefficient write,
``u_cfg.address[5]`` to ``u_coef.g_group[3].g_tap[1].tap_i[12]`` at
+0.152 ns. The five worst endpoints in sign-off's report are that write and
``low_total_q[11]``, so the leak add and the pre-read have at least
0.20 ns. The mutant draws caught 30 of 30 over all modules and 20 of 20 in
control logic. The stage took 30 minutes and sign-off 19 at 4 jobs. The
same database was signed off again without ``--record``, which compares the
recorded figures (``--out build/signoff/sic_path_eco_check``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sic_path_eco: 29 passed; not applicable: lock, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off partition
     - ECO, run 3
     - ECO, run 7
   * - setup, func, slow (WNS / TNS)
     - +0.110 / 0 ns
     - -2.616 / -47.3 ns
     - +0.152 / 0 ns
   * - hold, fast
     - +0.047 ns
     - +0.045 ns
     - +0.050 ns
   * - cells at synthesis
     - 32,120
     - 33,981
     - 34,364
   * - new registers
     - none
     - 68
     - 99
   * - cell area
     - 421,280 um2
     - 437,486 um2 (+3.8%)
     - 439,230 um2 (+4.3%)
   * - utilization
     - 61.8%
     - 64.0%
     - 64.2%
   * - wire length
     - 1,052,350 um
     - 1,141,110 um (+8.4%)
     - 1,161,284 um (+10.4%)
   * - power on the workload
     - 32.3 mW
     - 33.2 mW
     - 33.7 mW
   * - router violations, DRC, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

Open
----

- The final patch adds 99 registers, all ``sg13g2_dfrbpq_1``: ``leak``,
  ``leak_sampled``, ``update_leak``, ``source_i``, ``source_q`` and the 36
  copies of ``LEAK - 1`` and the leak enable. None of them is on a scan
  chain, and ``make scan-shift-final`` was not run on the ECO database.
  Run ``path, leak ECO scan`` puts them on the chains
  (runs/path_eco_scan.rst).
- The hold figure of ``make flat-timing`` at the top and the top's own ECO
  were not run with these views.
