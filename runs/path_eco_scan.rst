Leak ECO registers on the scan chains
=====================================

The leak ECO (runs/path_eco.rst) added 99 registers to the signed-off
partition as the plain ``sg13g2_dfrbpq_1`` of the patched synthesis, so
they were on no scan chain. The requirements ask for full scan, so the ECO
stage now puts them on the partition's four chains. This record is run
``path, leak ECO scan``: ``make path-eco-abstract ECO_THREADS=4
FLOW_THREADS=4`` at commit ``82711ef`` on the database of ``path,
rebuilt``, then ``signoff run signoff/sic_path_eco.toml -j 4`` and
``make scan-shift-eco``.

Change
------

``flow/sic_path_eco/eco.tcl`` does three things that it did not do
before:

- Each new register is created as the scan twin of its synthesized cell
  (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``), before placement and
  repair. Every repair round of the stage, the one with the 1.02 ns setup
  margin on the leak endpoints included, therefore sees the scan flop's
  input mux and its setup time.
- Its scan enable comes from the nearest routed scan flop whose
  ``scan_en`` leaf has fewer than 8 sinks, as clock and reset do.
- Once the new cells are placed, the stage walks each chain from its
  ``scan_in`` port through the hold buffers, and puts each new register on
  the nearest chain that has room for it (at most one flop over an even
  share), in front of the member where it adds the least wire. No chain
  gets a new last flop, so the flops that drive the scan outputs stay
  those that were signed off. The repair after it sees the new shift paths,
  because the flow SDC leaves ``scan_en`` free.

After routing, the stage reads setup on sign-off's parasitics. While the
partition misses it, a round sizes the cells on the failing paths (no
buffers, no pin swaps), legalizes them with every other cell locked and
routes their nets again, twice at most. In this run the routed partition
met setup at the first reading, so that round did not run. It was tried
only on the signed-off database, with the clock uncertainty raised until
setup failed, and stopped before its routing. The routing itself is not
checked.

Stage
-----

The stage took 2,546 s at 4 threads, with an 8-thread flow on the same
machine. Its lines::

    [INFO FLW-0990] eco signed-off database: setup 0.111 ns (total 0.0), hold 0.047 ns
    [INFO FLW-0980] eco: 776 dead cells removed
    [INFO FLW-0976] eco: 99 new registers on the scan chains, lengths 532,532,532,533 before and 554,558,558,558 after, 3700 um of added chain wire
    [INFO FLW-0990] eco cones placed, placement estimates: setup -5.440 ns (total -424.3), hold 0.074 ns
    [INFO FLW-0988] eco: 27 rebuffer cells removed
    [INFO FLW-0990] eco repaired: setup 0.214 ns (total 0.0), hold 0.101 ns
    [INFO FLW-0983] eco: 2407 cells added, 776 removed, 25 resized; 3467 nets with changed pins, wires removed from 27963 nets
    [INFO FLW-0990] eco global routes: setup -0.443 ns (total -4.6), hold 0.089 ns
    [INFO FLW-0990] eco repaired on the global routes: setup -0.106 ns (total -0.1), hold -0.217 ns
    [INFO FLW-0990] eco routed, sign-off parasitics: setup 0.020 ns (total 0.0), hold 0.073 ns
    [INFO FLW-0986] eco: 48 diodes beside the gates and macro pins of 14 nets over the antenna rule
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup 0.020 ns (total 0.0), hold 0.073 ns

The first attempt of this run stopped at once with ``FLW-0982 no SCE leaf
with room for u_cfg.leak[2]``, since the scan enable was looked for among
the registers of the same clock and reset only. The stage now looks
among every routed scan flop.

Sign-off
--------

``signoff run signoff/sic_path_eco.toml -j 4`` took 1,646 s::

    PASS  equiv        6 of 6 items passed, 99 s
    PASS  frozen       4 of 4 items passed, 160 s
    PASS  slack        42 of 42 items passed, 1199 s
    PASS  drc          3 of 3 items passed, 1364 s
    PASS  gatesim      22 of 22 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1646 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sic_path_eco: 30 passed; not applicable: rebuilt, levels, goals, faults

The record check compared these figures with those of run ``path, leak
ECO`` in ``runs/signoff.csv``, where setup was 0.131 ns better, inside the
band of 0.149 ns (2% of the period). The same database was then signed off
with ``--record`` (``--out build/signoff/sic_path_eco_record``, 2,116 s),
which wrote this run's figures into ``runs/signoff.csv``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_path_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

The ``[frozen]`` check keeps ports, pins, pin order and outline, and each
had 0 changes, so its ``except`` list stays empty. ``equiv`` compares the
layout with ``scan_en`` and ``test_mode`` at 0, as ``[[inserted]]`` says.

The worst setup path is not a leak path. It is the frozen coefficient
write, ``u_cfg.address[4]`` through the address decode to
``u_coef.g_group[3].g_tap[2].tap_i[23]``, at +0.020 ns (slow, func), where
run ``path, leak ECO`` had +0.152 ns on ``u_cfg.address[5]`` to
``tap_i[12]``. The leak paths, now into scan flops, keep at least 0.20 ns
(``sta.tsv`` of sign-off's slow corner):

.. list-table::
   :header-rows: 1

   * - path
     - start
     - end
     - setup slack (ns)
   * - coefficient write (worst)
     - ``u_cfg.address[4]``
     - ``u_coef.g_group[3].g_tap[2].tap_i[23]``
     - +0.020
   * - tap pre-read
     - ``u_seq.write_pointer[0]``
     - ``u_coef.g_leak[0].source[14]``
     - +0.204
   * - leak add
     - ``u_coef.g_leak[1].shift[5]``
     - ``u_coef.current_q[16]``
     - +0.307

Hold is +0.073 ns at the fast corner in both modes, on
``u_history.ref_sample[11]`` into the SRAM's ``A_DIN[11]``. Shift setup
is +7.949 ns at the slow corner, from ``scan_in[0]`` into
``u_coef.g_leak[1].source[21]``, which is now the first flop of chain 0.

Scan shift
----------

``make scan-shift-eco`` runs ``scripts/scan_shift.py`` on the routed
netlist of the ECO partition::

    sic_path chain 0: 554 flops on clk, shift delay 554: PASS
    sic_path chain 1: 558 flops on clk, shift delay 558: PASS
    sic_path chain 2: 558 flops on clk, shift delay 558: PASS
    sic_path chain 3: 558 flops on clk, shift delay 558: PASS
    sic_path scan flops: 2228, off every chain 0: PASS
    scan shift: PASS, 0 failures in 34 s

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``path, leak ECO``
     - ``path, leak ECO scan``
   * - scan flops, chain lengths
     - 2,129 (532, 532, 532, 533), 99 registers off the chains
     - 2,228 (554, 558, 558, 558), none off the chains
   * - setup, func, slow (WNS / TNS)
     - +0.152 / 0 ns
     - +0.020 / 0 ns
   * - leak paths, worst
     - at least +0.20 ns
     - +0.204 ns (pre-read)
   * - hold, fast
     - +0.050 ns
     - +0.073 ns
   * - cell area
     - 439,230 um2
     - 440,778 um2
   * - utilization
     - 64.2%
     - 64.4%
   * - wire length
     - 1,161,284 um
     - 1,179,720 um
   * - power on the workload
     - 33.7 mW
     - 33.5 mW
   * - timed endpoints
     - 13,366
     - 13,564
   * - router violations, DRC, antenna nets
     - 0, 0, 0
     - 0, 0, 0

The LEF abstract written from the new database equals the frozen
partition's byte for byte.

Open
----

- The coefficient write has only 0.020 ns of setup. It is no endpoint of
  the stage's repair margin, and the stage only repairs on sign-off's
  parasitics when setup fails.
- ``make top-leak``, the sign-off of ``sic_top_eco`` and flat timing were
  not run with the new partition's views.
