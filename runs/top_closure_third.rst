Top closure, third pass: the ECO stage's routing, the combiners' y
====================================================================

The route stage's database of run ``top, prefix adders`` (commits
``a61c9ca`` and ``404337d``, ``runs/top_closure_second.rst``) failed sign-off
on setup (-0.466 ns, 32 endpoints), hold (-0.005 ns) and 32 antenna nets.
Its ECO stage closed hold and most antennas but lost every minimum-area
patch. Both runs here start from that route stage's database, at 8
threads, and change only the ECO stage.

1. The ECO stage's routing keeps its patches
--------------------------------------------

The partition's ECO (``runs/path_eco.rst``) showed that a database written
after ``extract_parasitics`` has none of the router's minimum-area patches.
The top's routing session did the same: it extracted for its closing report
and then wrote ``5_5_eco.odb``. Commit ``ad023e3`` writes the database
first and extracts after. With the cause known, the session also runs up to
two antenna rounds (``repair_antennas`` and an incremental
``detailed_route``) after its routing. The rest of the stage is unchanged,
so run ``top, ECO patches`` is the earlier ECO stage's repair with the new
routing session::

    [INFO FLW-0990] eco routed, sign-off parasitics: setup -0.466 ns (total -9.3), hold -0.005 ns
    [INFO FLW-0990] eco after repair, before placement: setup -0.453 ns (total -4.5), hold 0.100 ns
    [INFO ANT-0002] Found 17 net violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -0.559 ns (total -6.0), hold 0.070 ns

Its final stage was run by hand on ``5_5_eco.odb``, and ``signoff run
signoff/sic_top.toml --only routing,antenna,slack,electrical,drc``::

    PASS  electrical   19 of 19 items passed, 83 s
    OPEN  slack        38 of 39 items passed, 83 s
            fail setup/func/slow_1p08V_125C: -0.55878 ns (at least 0), u_combiner_v/station_est_q[9]$_DFF_PN0_/Q to u_combiner_v/y[18]$_DFFE_PN0P_/D; 15 of 7243 endpoints miss, by 6.042 ns in all
    PASS  routing      6 of 6 items passed, 215 s
    PASS  drc          3 of 3 items passed, 1159 s

The antenna check failed only on its pending row, since no net broke the
rule. The stage's own extraction gave the same setup slack as sign-off's
(-0.559 ns), so the stage's closing line can be read as sign-off's.

2. Where setup failed
---------------------

On the route stage's database all 32 failing endpoints were bits of the
combiners' ``y``. The worst path takes 6.85 ns from ``station_est_i[4]``
to ``y[5]``: 1.09 ns of it in one ``nor2_1`` driving 100 fF, 0.75 ns in the
``inv_1`` after it, then a carry chain of ``nand2`` cells. The stations of
``u_combiner_h`` lie over 270 um of the band's height and those of
``u_combiner_v`` over 280 um, and ``y`` of ``u_combiner_v`` over 370 um. The
ECO's ``repair_timing`` resized 3 cells and stopped at -0.453 ns
(``RSZ-0075 makeBufferedNet failed`` on every combiner driver, since the
session has no estimated parasitics for its new nets). Sized by hand on
sign-off's parasitics, the ``nor2_1`` alone took ``u_combiner_h``'s path to
+0.262 ns, but the worst path of ``u_combiner_v`` ends in ``nand3_1`` and
``nand3b_1`` cells, which have no larger size.

The paths out of ``y`` keep 2.287 ns (``u_combiner_h``) and 3.756 ns
(``u_combiner_v``) on sign-off's parasitics.

3. Run ``top, prefix difference``
---------------------------------

Commit ``731be34`` put the combiners' 18-bit differences into a
parallel-prefix adder (as the XPIC's sums) and took the saturation from
bits 17 to 11. The bench passed and the five known mutant survivors stayed
the same. The run went through global route and was stopped there:

.. list-table::
   :header-rows: 1

   * - flow report
     - ``top, prefix adders``
     - ``top, prefix difference``
   * - placement, WNS / TNS (ns)
     - 0.00 / 0.00
     - -0.53 / -4.62
   * - global route, after repair
     - -0.326, 536 endpoints (``u_xpic/high_v_qi[18]``)
     - -1.121, 148 endpoints (``u_combiner_v/y[9]``)
   * - global route, WNS / TNS (ns)
     - -0.50 / -157.28
     - -1.40 / -28.40

The prefix adder's wider spans cost more wire than its fewer levels saved,
with the cells as spread as before. So the change was not kept; the RTL
stays at ``cc86b37``.

4. Useful skew at ``y``
-----------------------

Commit ``851a6d8`` delays the clock of the ``y`` registers in the ECO
stage, on sign-off's parasitics (``flow/sic_top/skew_y.tcl``). The ``y``
registers of each leaf net move behind a chain of ``buf_4`` cells at their
mean location, one stage at a time, while the worst setup into ``y`` is
under 0.3 ns and the worst setup out of ``y`` keeps at least 0.6 ns. Hold
repair then takes up the shorter hold into ``y``. Run ``top, y skew``::

    [INFO FLW-0938] u_combiner_h: y clocked through 7 buffers, setup into y 0.337 ns, out of y 1.393 ns
    [INFO FLW-0938] u_combiner_v: y clocked through 7 buffers, setup into y 0.358 ns, out of y 2.853 ns
    [INFO FLW-0939] y skew buffers: 154
    [INFO RSZ-0032] Inserted 111 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.038 ns (total 0.0), hold 0.100 ns
    [INFO FLW-0991] eco: 349 cells new, removed, resized or moved; wires removed from 38452 nets
    [INFO ANT-0002] Found 11 net violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup 0.023 ns (total 0.0), hold 0.001 ns

The detailed routing reached 0 violations in its 15th pass (8th in
section 1), and one antenna round took the 11 nets to none.

.. list-table::
   :header-rows: 1

   * - item
     - route stage (``top, prefix adders``)
     - ECO, section 1 (``top, ECO patches``)
     - ECO with skew (``top, y skew``)
   * - setup, sign-off (ns)
     - -0.466, 32 endpoints
     - -0.559, 15 endpoints
     - +0.023, 0 endpoints
   * - hold, sign-off (ns)
     - -0.005
     - +0.070
     - +0.001 (fast, func)
   * - DRC faults
     - 0
     - 0
     - 0
   * - antenna nets
     - 32
     - 0
     - 0

Its final stage was run by hand on ``5_5_eco.odb``, then ``signoff run
signoff/sic_top.toml`` in full, twice: the first run failed only the record
(the recorded figures were those of ``top, prefix adders``), and after the
figures went into ``runs/signoff.csv`` the second gave::

    PASS  slack        39 of 39 items passed, 85 s
    PASS  drc          3 of 3 items passed, 1418 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 4.8408e+06 (at most 4.51e+06)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sic_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Setup is +0.023 ns at the slow corner and hold +0.001 ns at the fast
corner in func, the same figures as the stage's own extraction. Power on
the workload is 181.6 mW (180.0 before), and the cell area 601,080 um2.
The scan shift passes through every chain of the routed top (1,115, 1,115,
1,115 and 71 flops, 0 scan flops off a chain), and the IR sum across the
levels is 0.308% (VDD) and 0.235% (VSS).

The route stage was not run again for this database. Its inputs changed
only in ``flow/sic_top/route.mk``, whose ECO antenna setting the route
stage does not read, so the route stage's database of run ``top, prefix
adders`` stands.

5. Flat timing
--------------

``make flat-timing`` on these sign-off outputs::

    FAIL func/slow setup: WNS -0.156 ns, TNS -0.226 ns, 2 endpoints violate
    PASS func/slow hold: WNS 0.097 ns, TNS 0.000 ns, 0 endpoints violate
    FAIL func/slow budgets: 34 of 748 port budgets exceeded
    PASS func/fast hold: WNS 0.001 ns, TNS 0.000 ns, 0 endpoints violate
    FAIL func/fast budgets: 32 of 748 port budgets exceeded
    FAIL shift/slow budgets: 33 of 744 port budgets exceeded
    FAIL shift/fast budgets: 33 of 744 port budgets exceeded

Both setup misses run from ``u_core_rst_sync/data_out[1]`` in the east
band across the channel (``sic_crossing_24``, 1.2 ns), through the reset's
gating and a tree of ``buf_2`` cells, to ``u_path_hh/rst_n`` and on to the
enables of two of its coefficient clock gates (-0.156 ns at
``u_coef.g_group[0].u_gate``). The top's own sign-off, which times the
partition by its timing view, has no setup miss on this pin. Flat timing
reads the arrival at the pin past the partition's budget of 3.72 ns after
its mean clock arrival. A reset release register in the west band for the
west column, or sized buffers on that tree, would shorten it; neither has
been run.

The budget misses are the scan ports in both modes (the top's own scan
port budgets equal the partition's, so the wire between them has no
budget), three or four ``scan_in`` minimums by session (-0.057 ns at worst)
and ``rst_n`` of ``u_path_hh`` above.

``rst_n`` (min) of every partition has no timed path in shift, because
test_mode feeds it straight from the ``rst_n`` port, whose hold the top's
constraints declare false (Constraints, resets). ``scripts/flat_timing.py``
now names those pins and lets them stand only if the top's port
constraints hold that ``set_false_path -hold`` line. With a copy of the
constraints without the line (``--top-sdc``), the same run failed::

    FAIL shift/slow untimed: 4 connected port pins have no timed path: u_path_hh/rst_n (min), u_path_hv/rst_n (min), u_path_vh/rst_n (min), u_path_vv/rst_n (min)
    FAIL shift/fast untimed: 4 connected port pins have no timed path: u_path_hh/rst_n (min), u_path_hv/rst_n (min), u_path_vh/rst_n (min), u_path_vv/rst_n (min)

6. The top around the ECO partition
-----------------------------------

The leak ECO's partition (run ``path, leak ECO``, commit ``10ea599``,
``runs/path_eco.rst``) has the frozen partition's LEF abstract byte for
byte, so ``make top-leak`` keeps the top's database of run ``top, y skew``
and merges the ECO partition's GDS into the top's. The stage stops unless
the two LEF files are equal; ``cmp`` on a copy with one pin rectangle moved
by 0.48 um exits 1. ``signoff run signoff/sic_top_eco.toml`` times the top
with the ECO partition's views::

    PASS  slack        39 of 39 items passed, 76 s
    OPEN  frozen       0 of 1 items passed, 120 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  lvs          11 of 11 items passed, 382 s
    PASS  drc          3 of 3 items passed, 1139 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sic_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record

The run was made with ``--record``, so its figures went into
``runs/signoff.csv`` and were not compared. A second run without it
compared them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sic_top_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults
 Setup (+0.023 ns) and hold
(+0.001 ns) are those of run ``top, y skew``, so the ECO partition's
views need no repair of the top. Power on the ECO's workload is 187.2 mW.
The ``[frozen]`` check can't compare the start with the final database,
since they are the same content; it is listed in ``signoff/pending`` as a
``tool:`` row.

The first run of it stopped in DRC after 55 minutes and was not used. Its
LVS had stopped on ``inside/sic_path: nothing shows that this macro is
clean``, because the ECO partition's own sign-off was being run again into
the folder that LVS reads at the same time.

``make handoff`` on its defaults (this top and the ECO partition) wrote
every view of both levels, and its check passed at both::

    handoff check sic_path: PASS
    handoff check sic_top: PASS

``scripts/scan_shift.py`` on the routed netlists of the ECO partition and
of ``sic_top_eco`` passed: the partition's four chains of 532, 532, 532 and
533 flops, no scan flop off a chain, and the top's 20 chains.

Flat timing with the ECO partition (``scripts/flat_timing.py --path-out
build/signoff/sic_path_eco --config signoff/sic_path_eco.toml`` on the same
top) meets setup and hold in both modes at both corners::

    PASS func/slow setup: WNS 0.023 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/fast hold: WNS 0.001 ns, TNS 0.000 ns, 0 endpoints violate
    FAIL func/slow budgets: 33 of 748 port budgets exceeded
    FAIL shift/slow budgets: 32 of 744 port budgets exceeded

The reset path of section 5 now meets setup, since the ECO stage repaired
the partition's group clock gates with a margin, but its arrival at
``u_path_hh/rst_n`` (3.954 ns) still exceeds the budget of 3.72 ns. The
other budget misses are the scan ports and two to four ``scan_in``
minimums.

7. The core reset's west copy
-----------------------------

The reset path of section 5 starts at ``u_core_rst_sync/data_out[1]``,
the synchronizer's east copy, although the west band has a copy of its
own (Specification, Floorplan, nets between the bands). The routed
netlist holds one second-stage register only: synthesis merged the two
equal copies. The band assignment's patterns for the copies never
matched, because the database writes a bracket that is not a bus index
with a backslash (``u_core_rst_sync/data_out\[1\]$_DFF_PN0_``), so the
merged register and the first stage went to the east band by their
endpoints (x = 2,237 um and 2,212 um on the placed database of run
``top, prefix adders``), and the west reset crossed the channel through
``sic_crossing_24`` (1.2 ns).

The copies are now written in the top, each marked to be kept
(``rtl/sic_top.sv``), and the band assignment stops (FLW-0963) when one of
its register patterns matches no register. With the frozen netlist the
check stops the run::

    [ERROR FLW-0963] bands: no register matches ^u_core_rst_sync/.*(g_copy\[1\]|data_out\[1\]) (east)

Run ``top, reset copies`` is a placement trial of this change at 4
threads, on the partition views of run ``path, rebuilt``. Synthesis keeps
both copies, the band check passes, and placement puts the first stage and
the west copy beside the ``rst_n`` pin (x = 93 um and 115 um), the east
copy in the east band (x = 2,239 um), with one crossing from the first
stage to the east copy. 222 nets cross between the bands (224 before).
Placed setup at the slow corner with ideal clocks is 0.000 ns in both
modes. The top bench passes (12 of 12 runs) and the four-state script
finds no unknown value. The change has not been routed or signed off, and
the flow results at 8 threads will differ from the trial's.
