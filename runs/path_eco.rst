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

The database reaches sign-off with every check passing but setup. The leak
path misses by 2.616 ns at the slow corner, so the ECO is not signed off.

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
  ``check_antennas`` flags, moves no other cell, and routes those nets again.

The unchanged cells keep their places. ``detailed_placement`` runs with them
``LOCKED``, and no cell of the signed-off database was resized (``eco: ...
0 resized``).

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

Open
----

- Setup, in ``signoff/pending``. Next we try the second run's repair
  (chains kept) with a round of timing repair on the routed database, and
  else a synthesis of the leak path that the partition's settings allow.
- ``record`` has no row for ``sic_path_eco``. The figures are recorded with
  the run that passes.
- The 68 new registers are not on a scan chain, and ``make
  scan-shift-final`` was not run on the ECO database.
- The hold figure of ``make flat-timing`` at the top and the top's own ECO
  were not run with these views.
