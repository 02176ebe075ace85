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

7. The core reset's west copy (run ``top, reset wrapper``)
---------------------------------------------------------

The reset path of section 5 starts at ``u_core_rst_sync/data_out[1]``,
the synchronizer's east copy, although the west band has a copy of its
own (Specification, Floorplan). The routed netlist of run ``release 1.0``
holds one second-stage register only: synthesis merged the two equal
copies. The band assignment's patterns for the copies never matched
either, because the database writes a bracket that is not a bus index with
a backslash (``u_core_rst_sync/data_out\[1\]$_DFF_PN0_``). So the merged
register and the first stage went to the east band by their endpoints
(x = 2,237 um and 2,212 um on the placed database of run ``top, prefix
adders``), and the west reset crossed the channel through
``sic_crossing_24`` (1.2 ns).

Commits ``e0d891a`` and ``907cbd6`` take the core reset through a wrapper
of its own, ``sic_reset_sync``, whose second-stage copies are each marked
to be kept, with patterns that allow the escaped brackets, and make the
band assignment stop (FLW-0963) when a register pattern matches nothing.
On the frozen netlist that check stops the run::

    [ERROR FLW-0963] bands: no register matches ^u_core_rst_sync/.*(g_copy\[1\]|data_out\[1\]) (east)

Synthesis then keeps both copies. A placement trial at 4 threads put the
first stage and the west copy beside the ``rst_n`` pin (x = 93 um and
115 um) and the east copy in the east band (x = 2,239 um). The top bench
passes (12 of 12 runs) and the four-state script finds no unknown value.

Run ``top, reset wrapper`` took the top's flow from synthesis to GDS at 8
threads on the partition of run ``release 1.0``:

- global route: WNS -0.42 ns, TNS -82.5 ns (run ``release 1.0``: -0.50 ns,
  -157.3 ns); 227 nets between the bands;
- ECO stage: setup +0.007 ns after repair, -0.069 ns after its routing on
  sign-off's parasitics (``release 1.0``: +0.023 ns), hold +0.074 ns;
- ``signoff run --only slack``: setup -0.069178 ns, hold +0.073799 ns;
- flat timing: the reset path into ``u_path_hh`` and the ``rst_n`` budget
  are met, and only scan port budgets are exceeded (30 of 748 in func at
  the slow corner, 30 to 33 by session). Setup fails by 0.069 ns on 4
  endpoints, the same ones as in the top's own sign-off.

The four setup misses (sign-off's ``setup.rpt``, func, slow) are three
bits of ``u_combiner_v/y`` from ``u_combiner_v/station_est_i[0]`` (``y[0]``
-0.0692, ``y[3]`` -0.0385 and ``y[4]`` -0.0157 ns) and
``u_xpic/error_y[4]`` from ``u_err_pipe/pin_seen`` (-0.0133 ns). The
report lists the east copy's reset paths into ``u_xpic`` recovery first, as their own path group, but
they keep 0.818 ns. The combiner path starts with a hold buffer of
0.879 ns (``hold15135``, ``sg13g2_dlygate4sd3_1``) on the output of
``station_est_i[0]``, which drives both the long path and a short one into
the ``y`` registers that the skew chain clocks 0.96 ns late. The ECO
stage's skew loop had stopped at its cap of 8 buffers with setup into
``y`` still under its target in both combiners (-0.206 ns in
``u_combiner_h``, +0.061 ns in ``u_combiner_v``, out of ``y`` 1.58 and
2.29 ns), and its routing moved setup by -0.076 ns from the estimate after
repair (-0.015 ns in run ``release 1.0``).

Earlier records of this run named the east copy's reset tree as the
miss; that was the first path of the report, not the worst. The change
waited for the ECO stage of section 9.

8. Scan port budgets
--------------------

Flat timing found every scan port of every partition over its budget, in
both modes, on every top so far. The partition's scan budgets equalled the
top's own (2.98 ns in func, 8.0 ns in shift, 40% of the period), so the
top's wiring between its scan pins and the partitions' had no budget. On
run ``top, reset wrapper`` the arrivals at the partition pins were up to
1.61 ns over the budget on ``scan_in`` (``u_path_vv/scan_in[2]``, shift,
slow) and 0.57 ns on ``scan_out``, and three ``scan_in`` of ``u_path_vh``
arrived up to 0.035 ns before the clock at the fast corner.

The partition's scan budgets are now the top's plus an allowance of
2.0 ns for that wiring: 4.98 ns in func and 10.0 ns in shift, either way,
and the earliest ``scan_in`` at -0.1 ns (Specification, Port budgets). The
partition's flow constraint restores the first budgets after reading the
func constraint, so that its layout and timing views don't change: the
constraints that OpenSTA writes from the flow's SDC before and after the
change are the same, line for line, on the routed partition of run
``release 1.0``. The partition had room for the new budgets: at its
sign-off the scan paths kept at least 2.415 ns of setup and 0.308 ns of
hold (func, ECO partition), and with the new budgets ``signoff run --only
timing`` passes at both partition levels with the same slack as before
(+0.10978 / +0.046855 ns and +0.15163 / +0.050028 ns).

Flat timing of run ``release 1.0``'s databases with the new budgets (run
``flat, scan budgets``):

- frozen partition and top: setup -0.156 ns (the reset path of section 5,
  func, slow), hold +0.001 ns; 1 of 748 budgets exceeded in func at the
  slow corner (``u_path_hh/rst_n``, 3.924 ns against 3.72), none at the
  fast corner and none in shift;
- ECO partition and top: setup +0.023 ns, hold +0.001 ns, and the same one
  ``rst_n`` budget exceeded.

So every scan budget is met, the closest being ``u_path_vh/scan_in[1]`` at
-0.057 ns against its earliest of -0.1 ns (func, slow), and what stays of
flat timing is the core reset's crossing of section 7.

9. The ECO stage's setup margin (runs ``top, reset wrapper 2`` and ``3``)
-------------------------------------------------------------------------

Both runs take the ECO stage again (``make top-eco``, 8 threads) on the
routed database of run ``top, reset wrapper``, whose setup on sign-off's
parasitics was -1.127 ns before the stage.

Run ``top, reset wrapper 2`` (commit ``8814008``) let the ``y`` skew chain
grow to 12 buffers and repaired setup to a margin of 0.1 ns. The loop took
``u_combiner_h`` to 12 buffers (setup into ``y`` +0.254 ns, out of it
1.074 ns) and ``u_combiner_v`` to 11 (+0.406 ns, 1.911 ns), 220 skew
buffers in all, and hold repair inserted 152 buffers. The estimate after
repair was +0.099 ns, but after routing setup read -1.148 ns (total
-6.4 ns) and hold -0.051 ns. The worst path, ``u_combiner_h/station_est_i[8]``
to ``u_combiner_h/y[7]``, runs through six ``sg13g2_dlygate4sd3_1`` of 0.65
to 0.95 ns each: the later clock of ``y`` needs that much hold delay on
the short paths, and the repair put it on nets that the long path shares.

Run ``top, reset wrapper 3`` (commit ``cf1a216``) keeps the chain at 8 and
gives both repairs the setup margin of 0.1 ns, hold repair included, so
that no delay gate takes a path under it. Hold repair found 78 endpoints
and inserted 65 buffers. The estimate after repair was +0.078 ns; after
routing, setup +0.018 ns and hold +0.041 ns on sign-off's parasitics
(the stage's own extraction, which gave sign-off's figure to the
picosecond on runs ``top, y skew`` and ``top, reset wrapper``). The ECO
stage took 68 s and its routing 69 minutes.

10. Sign-off of run ``top, reset wrapper 3``
-------------------------------------------

``signoff run signoff/sic_top.toml`` on that database (final stage at 4
threads, then every check at ``-j 4``)::

    PASS  slack        39 of 39 items passed, 123 s
    FAIL  crossings    5 of 6 items passed, 55 s
            fail reset/rst_n: rst_n to u_core_rst_sync.first_stage: stage 1 of 2 (u_core_rst_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds u_core_rst_sync.data_out[0], u_core_rst_sync.data_out[1]
    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_path: build/signoff/sic_path/report.json says PASS, but changed since: rtl/sic_top.sv
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 2.7185e+06, recorded as 2.6594e+06 (within 5.32e+04)
    SIGNOFF FAIL sic_top (not signed off): 26 passed; failed: crossings, levels, record; open: goals; not applicable: lock, frozen, rebuilt, faults

Setup is +0.018377 ns and hold +0.040669 ns, power 182.06 mW. DRC, LVS,
antenna, routing, electrical, IR, equivalence, gate-level simulation and
mutants pass. The ``levels`` failure comes from that build folder's
partition report, which predates the top's RTL change, and the
``record`` failure is the wire length 2.2% over the recorded one, which a
recorded run of the change would renew. The crossing failure is the
design's: two second-stage copies behind one first stage make the first
stage's output fan out to two flip-flops, which the reset scheme forbids,
since the copies can then resolve a metastable first stage differently.

Flat timing of that top with release 1.0's partition and the scan budgets
of section 8 (``scripts/flat_timing.py``) passes in both modes at both
corners, with every budget met::

    PASS func/slow setup: WNS 0.018 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/fast hold: WNS 0.040 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/slow budgets: 0 of 748 port budgets exceeded
    PASS shift/slow budgets: 0 of 744 port budgets exceeded
    FLAT TIMING PASS

So the change is taken back off main, and the top stays that of release
1.0. The form that keeps the band copies and passes the rule is a single
second stage followed by one register per band (three flip-flops from
``rst_n`` to each band's reset, one clock more of reset release). It has
not been built.

11. Three reset flip-flops (run ``top, reset third stage``)
-----------------------------------------------------------

Commit ``d273d51`` (merged as ``7065429`` and reverted in the next
commit) builds the form that section 10 named. ``sic_reset_sync`` has two
stages, each feeding the next flip-flop and nothing else. The synchronized
reset, through the ``test_mode`` bypass, clears one register per band,
which loads a constant 1 and is kept through synthesis. The core leaves
reset one clock later than before, so the fourth ``clk`` edge after
``rst_n`` rises takes the first valid. The bench, the model's reset
release, the ``rst_core`` case, the four-state window and the interface
and specification tables moved with it. With the copies cleared from the
first stage instead (a release one clock early), ``test=rst_core`` failed
bit-exactness at sample 599, so the bench holds the new release edge.
``.ci/run`` on a clean clone of ``d273d51`` gave 9 passed, 0 failed.

The run is ``make -j4 signoff SIGNOFF_CORES=4`` on a clean clone of
``d273d51`` with an empty build folder. The partition and both partition
sign-offs came out as in release 1.0 (``sic_path`` and ``sic_path_eco``
PASS). The top's flow, at 8 threads:

- synthesis: 36,764 cells (the synthesis report's total); scan chains of
  1,115, 1,116 and 1,116 flops on ``clk`` and 71 on ``pclk``; 222 nets
  between the bands, each driven by a ``buf_8``;
- global route: no overflow; setup -0.568 ns (TNS -201.7 ns) after its
  repair, on the flow's parasitics;
- routed, before the ECO stage, on sign-off's parasitics: setup -0.960 ns
  (TNS -23.4 ns), hold +0.025 ns;
- ECO stage: ``u_combiner_h``'s ``y`` clocked through all 8 skew buffers
  with setup into ``y`` still -0.033 ns (``u_combiner_v``'s through 0);
  estimate after repair -0.036 ns; 241 cells changed and wires removed
  from 38,961 nets; after rerouting, on sign-off's parasitics, setup
  -0.333 ns (TNS -4.5 ns) and hold -0.112 ns.

``signoff run signoff/sic_top.toml`` on that database (the run's
``signoff-top`` part)::

    PASS  crossings    6 of 6 items passed, 138 s
    FAIL  slack        32 of 39 items passed, 678 s
            fail setup/func/slow_1p08V_125C: -0.33314 ns (at least 0), u_combiner_h/station_est_q[0]$_DFF_PN0_/Q to u_combiner_h/y[12]$_DFFE_PN0P_/D; 100 of 7247 endpoints miss, by 4.5 ns in all
            fail hold/func/slow_1p08V_125C: -0.1121 ns (at least 0), u_combiner_h/station_est_q[2]$_DFF_PN0_/Q to u_combiner_h/y[16]$_DFFE_PN0P_/D; 2 of 7241 endpoints miss, by 0.1739 ns in all
            fail hold/func/fast_1p32V_m40C: -0.068091 ns (at least 0), u_combiner_h/station_est_q[2]$_DFF_PN0_/Q to u_combiner_h/y[16]$_DFFE_PN0P_/D; 2 of 7241 endpoints miss, by 0.113 ns in all

The same two hold misses show in shift and at the typical corner. The
verdict was ``SIGNOFF FAIL sic_top (not signed off): 28 passed; failed:
slack, record; open: goals``. DRC, LVS, antenna, routing, electrical,
grid, IR, power, equivalence, gate-level simulation, coverage and mutants
passed; ``record`` failed on the setup slack, the wire length
(2.6025e+06 um against 2.6594e+06) and the excepted endpoints (6,806
against 6,810), since the top changed. ``sic_top_eco`` failed the same
way (the top ECO found nothing to repair on the ECO partition's views),
and its ``[frozen]`` check stopped again with "frozen.start is the final
layout itself". The run took 284 minutes; every other part passed but
``top-check`` (the utilization targets, as in release 1.0).

Flat timing of both levels (the run's ``flat-timing`` part) met every
partition port budget in both modes at both corners, ``u_path_hh/rst_n``
included, and the reset path that failed in release 1.0 no longer shows.
What fails there is the top's own pair of misses above::

    FAIL func/slow setup: WNS -0.333 ns, TNS -4.504 ns, 100 endpoints violate
    FAIL func/slow hold: WNS -0.112 ns, TNS -0.174 ns, 2 endpoints violate
    PASS func/slow budgets: 0 of 748 port budgets exceeded
    FAIL func/fast hold: WNS -0.068 ns, TNS -0.113 ns, 2 endpoints violate
    PASS func/fast budgets: 0 of 748 port budgets exceeded
    PASS shift/fast budgets: 0 of 744 port budgets exceeded
    FLAT TIMING FAIL

So the reset form passes the crossing check, and what fails is the
combiner's station-to-``y`` window, not the reset: ``y`` of
``u_combiner_h`` takes its useful skew from a chain of at most 8
buffers, and with this run's placement that chain left setup into ``y``
short before routing. The late ``y`` clock then leaves the short
``station_est`` bits to ``y`` under hold once the rerouting moved the
wires. In run ``top, reset wrapper 3`` the same stage ended at +0.018 ns,
so the margin of this structure depends on where the placer puts the
combiner. A fix at the cause is a register stage between the stations
and ``y`` (the RX path holds 12 of its 16 clocks), which would take the
skew chain off this path; it has not been built.

The change is taken back off main, since main's top (release 1.0) passes
setup and hold at sign-off.
