Top closure, seventh pass: restart and reset mends
==================================================

The top's RTL changed in four units at once, and the top was laid out
again from synthesis on the partition of release 1.0, rebuilt from
committed files (``make path-abstract``, its sign-off SIGNOFF PASS with
record 16 of 16).

1. The change
-------------

* ``sic_rx_align``: the write pointer steps with the write at clock 2, and
  the read at clock 3 takes the pointer less one less ``ALIGN``. The
  pointer had stepped at the read, so a restart at clock 2 kept the cut
  frame's write and skipped its step, and the next ``ALIGN`` frames read
  the sample of one frame earlier.
* ``sic_xpic``: a frame that a restart cuts short before clock 7 makes its
  history step at clock 2 of the next frame, with the output's ``formed``
  flag on clock 7 alone. Without it, every entry older than the restart sat
  one place shallower than the error's entry select assumes.
* ``sic_apb_regs`` and ``sic_cfg_bridge``: the APB state reads ``presetn``
  and the core-ready reset through ``pclk``-timed copies, the transfer is
  captured at the edge that takes it, one ``start`` register loads both the
  request and the held registers, and the link's idle and done flags are
  registered (Design review, rows R2 and R8). Every core-side access takes
  two more wait states.
* Crossings from the west band into the east station's registers take a
  delay gate (``sg13g2_dlygate4sd3_1``) as their far cell in place of the
  ``buf_4``, since the hold delay that the ECO stage put on their far nets
  was lost at rerouting (runs/top_closure_sixth.rst, section 6)::

    [INFO FLW-0980] nets between the bands: 224, each driven by a buf_8, 220 with a far branch cell, 42 of them delay gates into the east station

* The hold stage after the ECO stage (``flow/sic_top/eco_hold.tcl``) left
  the build. Its script stays in the tree and runs at commit ``48ef9fc``
  (``make top-eco-hold``).

The bench (13 of 13 with the new ``test=restarts``), the XPIC and
arithmetic unit benches, four-state and error bound pass on the RTL. The
crossing check passed on the placed netlist (6 of 6, run in a scratch copy
with the placed database standing in for the final one).

2. Run ``top, restart and reset mends`` (``f2c355e``)
-----------------------------------------------------

``make top-final`` at 8 threads, 42,494 cells at synthesis (41,711 in run
``top, kept prefix levels``). The die came to 2,813.28 x 1,773.66 um
(aspect 1.586, 41.4% by the requirement's definition).

.. list-table::
   :header-rows: 1

   * - stage
     - ``top, kept prefix levels``
     - ``top, restart and reset mends``
   * - placement, worst slack (ideal clocks)
     - +0.33 ns
     - +0.376 ns
   * - global route, after repair
     - -0.009 ns, 3 endpoints
     - -0.202 ns, 27 endpoints
   * - routed, sign-off parasitics
     - +0.135 ns
     - -0.374 ns (total -1.9 ns), hold +0.013 ns
   * - ECO stage, estimate after repair
     - +0.135 ns
     - +0.042 ns, hold +0.100 ns
   * - ECO stage, rerouted
     - +0.117 ns, hold -0.017 ns
     - -0.263 ns (total -0.8 ns), hold +0.075 ns

At global route (slow corner, capacitance at 1.12 times nominal) two kinds
of path failed. The error's regressor select came from the phase ring
through a NOR and a tree of eight buffers into 48 regressor muxes of 20
entries (``u_frame/phase_east[5]`` to ``u_xpic/error_y[2]``, -0.203 ns).
The filter products came from the coefficient registers through four
buffers to 24 partial-product gates in two multipliers, whose clock
arrived 0.19 ns after the product registers' (``u_xpic/coef_v_i[13]`` to
``high_v_iq[17]``, -0.213 ns). On the routed database the products were
the only misses::

    [INFO FLW-0990] eco routed, sign-off parasitics: setup -0.374 ns (total -1.9), hold 0.013 ns
    [INFO RSZ-0094] Found 16 endpoints with setup violations.
    [INFO FLW-0990] eco after repair, before placement: setup 0.042 ns (total 0.0), hold 0.100 ns
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -0.263 ns (total -0.8), hold 0.075 ns

The repair reached +0.042 ns by sizing, with ``RSZ-0075`` (makeBufferedNet
failed) on the multipliers' nets, and the rerouting took 0.305 ns of it.
Hold held at every crossing into the east station.

3. Run ``top, product skew``
----------------------------

The ECO stage again, on the route stage's database of run ``top, restart
and reset mends``, with the products' clocks delayed while the setup into
them lay under 0.1 ns and the setup out of them (into the H and V sums)
kept twice that (``flow/sic_top/skew_products.tcl``)::

    [INFO FLW-0937] u_xpic products: clocked through 3 buffers (70 leaves), setup into them -0.027 ns, out of them 0.857 ns
    [INFO RSZ-0032] Inserted 67 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.064 ns (total 0.0), hold 0.100 ns
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -0.108 ns (total -0.1), hold 0.074 ns

Two endpoints were left under the margin before rerouting, and the
rerouted top still missed by 0.108 ns. The ECO stage's repair and its
rerouting move these paths by 0.2 to 0.3 ns, so the products and the
select need margin in the RTL.

4. Run ``top, operand copies`` (``dff34b8``)
--------------------------------------------

The XPIC gives each coefficient operand a second register for the cross
products (iq and qi) and each regressor operand one for the lower-byte
products, so that a flip-flop drives the partial products of one
multiplier only, and registers the error's regressor select a clock
ahead from the stepped phase ring, one copy per polarization. The select
now follows an ``ERR_DELAY`` write two clocks late in place of one, and
errors are at least 8 clocks apart. The bench (13 of 13), the XPIC and
arithmetic unit benches, four-state and error bound pass. The layout ran
again from synthesis (``make top-final``, 8 threads, 42,164 cells at
synthesis), with the product skew of run ``top, product skew`` in its ECO
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top, restart and reset mends``
     - ``top, operand copies``
   * - global route, after repair
     - -0.202 ns, 27 endpoints
     - no violation (worst +0.024 ns, ``u_capture/read_data[14]`` from the capture SRAM; XPIC +0.188 ns)
   * - routed, sign-off parasitics
     - -0.374 ns, hold +0.013 ns
     - +0.120 ns, hold +0.008 ns
   * - ECO stage, rerouted
     - -0.263 ns, hold +0.075 ns
     - +0.101 ns, hold +0.075 ns

::

    [INFO FLW-0990] eco routed, sign-off parasitics: setup 0.120 ns (total 0.0), hold 0.008 ns
    [INFO FLW-0937] u_xpic products: clocked through 0 buffers (95 leaves), setup into them 1.163 ns, out of them 0.888 ns
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.120 ns (total 0.0), hold 0.100 ns
    [INFO FLW-0995] eco: 68 diodes beside the gates of nets over the antenna rule
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup 0.101 ns (total 0.0), hold 0.075 ns

The products kept 1.163 ns, so the skew added no buffer. The die came to
2,820.00 x 1,773.66 um (aspect 1.590; 41.6% by the requirement's
definition, west band 22.6%, east band 53.8% at 598.24 um). Stage times:
place 255 s, tree 114 s, route 1,757 s, ECO 57 s, ECO routing 1,997 s,
final 129 s.

5. Sign-off
-----------

The partition, rebuilt from committed files, signed off again on the
present bench (``signoff run signoff/sic_path.toml``)::

    SIGNOFF PASS sic_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top, with ``--record``, since every top figure moved::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    figures: ... synth_cells=42156 die_area_um2=5.0017e+06 ... power_mw=184.46 period_ns=7.44 setup_slack_ns=0.10085 hold_slack_ns=0.074961 timed_endpoints=21987 ...
    SIGNOFF OPEN sic_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Run again without ``--record`` on the same database, into a folder of its
own, it compared its figures with those written::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sic_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Every check but the outline goal passes: DRC (0 markers of 862 rules),
LVS (202,903 instances), antenna, routing, electrical limits, grid, IR
drop (0.251% VDD, 0.135% VSS), power (184.5 mW on the workload),
clocks, crossings, equivalence, RTL comparison, gate-level simulation,
coverage (100% lines, 98.85% branches) and mutants (27 of 30, 18 of 20
in control logic). The hold at the crossings into the east station held
(+0.074961 ns worst of the top).

6. The project's own checks
---------------------------

``make flat-timing`` on both levels' sign-off outputs::

    PASS func/slow setup: WNS 0.100 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/slow budgets: 0 of 748 port budgets exceeded
    PASS func/fast hold: WNS 0.038 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/fast budgets: 0 of 748 port budgets exceeded
    PASS shift/slow budgets: 0 of 744 port budgets exceeded
    PASS shift/fast hold: WNS 0.038 ns, TNS 0.000 ns, 0 endpoints violate
    FLAT TIMING PASS

Flat timing passes for the first time, so its pending row is closed.
``make ir-total`` passed (VDD 0.251% + 0.120% = 0.371%, VSS 0.210%),
``make scan-shift-final`` passed (16 partition chains wired through,
1,168, 1,168 and 1,169 top flops on ``clk`` and 105 on ``pclk``), and
``make top-check`` passed every item but the three utilization targets.
The crossing check of run ``top, product skew``'s full sign-off had
passed on the same RTL but the copies, and its only failure was setup
(-0.10803 ns, ``u_xpic/held_v[20]`` to ``high_v_iq[17]``).

7. The top around the ECO partition
-----------------------------------

The leak ECO partition was rebuilt from committed files (``make
path-eco-abstract``) and signed off again on the present bench, and the
top was assembled around it (``make top-leak``)::

    SIGNOFF PASS sic_path_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF OPEN sic_top_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record
    (run again without --record, into a folder of its own)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN sic_top_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

With the ECO partition's views the top meets setup (+0.099695 ns) and hold
(+0.074961 ns) at every corner in both modes, with 189.22 mW on the
workload and mutants 28 of 30 (18 of 20 in control logic) on the patched
RTL. The ECO partition's LEF equals the frozen one, so the top's database
stays as it is, and ``[frozen]`` stops as before with "frozen.start is the
final layout itself" (a ``tool:`` row in ``signoff/pending``). Flat timing
with the ECO partition passed (setup +0.018 ns, hold +0.065 ns, 0 of 748
and 0 of 744 budgets exceeded), and so did ``make scan-shift-eco``.
``make handoff`` wrote both levels' views from these databases, and its
check passed at both levels.

8. What was not run
-------------------

No ``make signoff`` of a clean checkout has been run on ``dff34b8``; the
databases above were built by ``make`` in one build folder, the
partition's and the ECO partition's from committed files, the top's from
synthesis. ``signoff run --release`` was not run on these databases.
