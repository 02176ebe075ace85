Top closure: crossings register to register, sign-off's corner RC, an ECO stage
==============================================================================

This record follows ``runs/top_route_fourth.rst``, whose routed top failed
sign-off on setup (-2.313 ns, slow corner, func), slew and capacitance on
the nets between the bands, one unbuffered scan input and 42 antenna nets.
It covers the count of those nets, the RTL and flow changes that follow
from it, a trial of a smaller outline, a trial of the new flow on the
frozen RTL, the ECO stage tried on the routed top of the last record, and
the run of the changed RTL. Slacks are in ns at the slow corner in func.

1. Nets between the bands
-------------------------

We counted the nets on the globally placed top of the last record
(``3_3_place_gp.odb``), following buffers, with each partition's pins in
the band that its column faces. About 270 nets ran between the bands, and
almost none ran register to register with one load:

.. list-table::
   :header-rows: 1

   * - interface
     - nets
     - what landed on the far side
   * - combiners' ``partial_i`` and ``partial_q``, west to east
     - 68
     - 2 to 4 gates of the station's subtractor
   * - bridge to the east partitions, the XPIC and the capture
     - about 49
     - logic, ``xpic_clear`` on 70 gates, the partition bus on two partitions
   * - east partitions' ``cfg_rdata``, capture read data and status, XPIC tap value, east to west
     - 99
     - the bridge's read multiplexer
   * - TX V reference
     - 21
     - two partitions
   * - error stations to the west column
     - 41
     - the partitions' error registers
   * - ``err_pin_seen``, ``est_valid[3:2]``
     - 3
     - the frame's stream and slot checks

The worst routed paths of the last record sat on such nets and in the XPIC:
a ``buf_2`` in ``u_combiner_h`` drove 828 fF across the channel, and the
worst setup path ran from ``u_frame/phase_east[7]`` through the XPIC's fetch
select decode to ``u_xpic/coef_v_q[2]``.

The same nets read very differently at global route and after detailed
routing. On the last record's database, at the slow corner:

.. list-table::
   :header-rows: 1

   * - driver pin
     - cell
     - global route estimate (fF)
     - extracted, sign-off's scaling (fF)
   * - ``u_xpic/_32066_/Y``
     - ``o21ai_1``
     - 62.4
     - 125.9
   * - ``u_xpic/place21172/X``
     - ``buf_1``
     - 158.0
     - 179.8
   * - ``u_xpic/place21171/X``
     - ``buf_1``
     - 86.0
     - 129.0
   * - ``u_xpic/place21168/X``
     - ``buf_1``
     - 99.8
     - 129.6
   * - ``u_xpic/_32060_/Y``
     - ``a21oi_1``
     - 41.5
     - 73.0

Sign-off extracts the slow corner at 1.12 times the nominal capacitance
and the fast at 0.88, which explains a tenth of the gap; the rest is the
detours of detailed routing in the dense spot beside the channel's east
mouth, on nets that one-drive cells carry.

2. Changed plan, its review and the RTL
---------------------------------------

The changed plan was read against the requirements before any RTL change,
and the reading gave rows V1 to V7 of the design review table. Two were
serious: an extra register in the XPIC's filter must not move ``rx_out``
off clock 12 (V1), and a station on the TX V reference would pair every
partition's error with the wrong sample (V2). The RTL then changed as
follows, each commit naming its reason:

- combiner: the station loads ``partial_i`` and ``partial_q`` unchanged,
  and ``y`` subtracts the east estimate at clock 7
- ``sic_east_station`` in the east band re-registers every bridge output
  that goes east and multiplexes the east band's read sources into one
  registered 32-bit read bus, which lands on one register in the bridge;
  capture busy and done cross on their own (V4)
- ``err_pin_seen`` and ``est_valid[3:2]`` land on west registers, and the
  slot check reads the landed bits a clock later (V3)
- the core reset synchronizer has one second stage in each band (V5)
- the XPIC's fetch selects are decoded a clock ahead into registers, one
  set a lane, and both product operands are registered; the coefficient
  read clocks move one clock later, ``rx_out`` takes the V sum at clock 12
  and the error pairing is unchanged (V1)

The nets between the bands fall to about 213 (134 eastward, 79 westward),
counted from the RTL. The TX V reference, ``rx_in_valid`` and the
``rst_n`` pin keep logic on their far side (V2, V5), and the flow gives
them a sized driver. The testbench passes all its runs bit-exact with the
cases written again from the model; mutants are 28 of 30 (one new
survivor in the east slot check, listed in the Verification plan) and 17
of 20 control, coverage 99.5% of lines and 98.5% of branches, and the
error bound and four-state scripts pass.

3. Flow changes
---------------

- Wire RC by corner as sign-off extracts it (``flow/sic_top/layer_rc.tcl``):
  every repair after the floorplan sees the slow corner at 1.12 times the
  platform's capacitance and the fast corner at 0.88.
- Every net between the bands gets one ``buf_8`` beside its driver and, with
  two or more far loads, one ``buf_4`` at the far band's edge, and is
  marked dont_touch, so that no repair splits it (``flow/sic_top/crossings.tcl``,
  316 such nets on the frozen RTL). The marks come off while diodes go in,
  since a diode can't join a dont_touch net (ODB-0373).
- No ``buf_1`` as a repair buffer.
- Each of the top's own scan inputs gets a port buffer at its pin: port
  buffering runs before the chains are stitched and skips unread inputs,
  so ``scan_in[16]`` to ``scan_in[19]`` had none.
- Antennas are repaired on the global routes with 30% to spare.
- A scripted ECO stage after routing (``make top-eco``, section 6).

The first ``buf_8`` version marked the buffer itself dont_touch too, and
the placement repair stopped on it::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sic_crossing_116/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net sic_crossing_116_in

4. A smaller outline on the frozen RTL
--------------------------------------

Run ``top, small outline``: margins of 20.16 um (48 tracks a layer) and a
west band of 178.08 um, on the frozen RTL, with the first three flow
changes of section 3. The die came to 2,677.44 x 1,713.18 um
(4,586,900 um2, the bands at 34.5% and 53.8% of their rows). Global
routing overflowed:

::

    Metal2          262836        117117           44.56%             1 /  3 / 1150
    Metal3          307693        156987           51.02%             4 /  1 / 4845
    Metal4          325413         80485           24.73%             1 /  7 / 561
    Metal5          391498         60942           15.57%             5 /  1 / 630
    Total          1287440        415531           32.28%            11 / 12 / 7186

Of the overflow in the congestion report, 33,550 lay over
the partitions, where the abstract leaves no track, and only 4 in the
margins: global routing sent the nets that the margins could not take
straight over the cluster. The run stopped at global route. The outline
stays at 2,722.56 x 1,773.66 um until the smaller crossing count of the
changed RTL has been routed in a smaller outline.

5. The new flow on the frozen RTL
---------------------------------

Run ``top, new flow``: the frozen RTL, the present floorplan and every
flow change of section 3, to global route.

.. list-table::
   :header-rows: 1

   * - stage
     - last record (nominal RC)
     - this run (sign-off's corner RC)
   * - placement, after repair
     - -0.259 / -6.2
     - -0.68 / -18.1
   * - global route, after repair
     - -0.674
     - -1.149 / -268.9, worst ``u_xpic/high_v_qq[18]``
   * - global route overflow
     - 0
     - 0
   * - antennas left at global route
     - 0
     - 0 (220 found, 7 repair rounds)

The slacks are worse because the repair now sees the slow corner's
capacitance, which is what sign-off judges. The worst paths are the
XPIC's product registers, which the RTL change of section 2 addresses.

6. The ECO stage on the last record's routed top
------------------------------------------------

``flow/sic_top/eco.tcl`` (``make top-eco``) reads the routed top, extracts
it as sign-off does (its rules and via resistances, the slow corner at
1.12 times nominal capacitance and the fast at 0.88) and repairs on those
parasitics with the nets between the bands held whole. It then legalizes
the new and resized cells with every other cell locked, and routes. We
ran it first on the routed top of the last record, at 4 threads
(run ``top, ECO trial``).

On the same database the stage's own extraction gave exactly sign-off's
figure: setup -2.313 ns, total -117.3 ns, hold +0.012 ns. The repair
changed 260 cells and took the estimate to -0.583 ns (total -10.1 ns)
with hold at +0.100 ns.

The first routing kept the wires of the unchanged nets and stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(123.45, 13.65) end=(125.76, 8.4), layer Metal3 on net net291
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(142.08, 1773.24) end=(142.56, 1764.42), layer Metal2 on net prdata[15]

Each of the 23 nets that it flagged had a path point with an extension.
With the wires of all 1,461 such nets removed as well, the router read
the rest back with 407,825 violations (180,956 Metal3 shorts, 100,655
Metal2 minimum areas) and still had 400,267 after its second pass, so we
stopped it. The router can't take its own routed top back, so the stage
now removes every signal wire, keeps the global routes as guides and
routes the whole top again. That routing converged (23,904 violations
after the first pass, 21 after the ninth, 0 after the twentieth), but the
trial then stopped in the antenna repair after it, on a crossing that was
still marked dont_touch (ODB-0373), so it gave no final figure. The stage
now takes the marks off before each antenna repair. The routing left 42
nets over the antenna rule although the repair on the global routes, with
its 30% margin, had left none.

7. The changed RTL through the flow
-----------------------------------

Run ``top, crossings``: commit ``5e7461e`` (the RTL of section 2 and the
flow of section 3), the partition rebuilt because a shared wrapper's file
changed (the same figures and SIGNOFF PASS again, 29 checks, setup
+0.110 ns, hold +0.047 ns), the top at 12 threads, the present outline.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``top, routed``
     - run ``top, crossings``
   * - cells at synthesis (flip-flops)
     - 36,979 (3,262)
     - 36,460 (3,337)
   * - nets between the bands
     - about 270
     - 231, 8 with a far branch buffer
   * - placement, after repair
     - -0.259 / -6.2
     - -0.09 / -0.77
   * - after the tree, after repair
     - not recorded
     - -0.492, worst ``u_combiner_h/y[5]``
   * - global route, after repair
     - -0.674 (nominal RC)
     - -0.855 (slow corner RC), worst ``u_xpic/total_h_i[28]``; 0 overflow
   * - detailed routing
     - 0 violations after 17 passes, 42 antenna nets
     - 0 violations after 9 passes (29 min), 36 antenna nets
   * - routed, sign-off's parasitics
     - -2.313 / -117.3, hold +0.012
     - -1.012 / -79.4, hold -0.003
   * - after the ECO stage
     -
     - -0.910 / -64.3, hold -0.042; 0 antenna nets

The worst routed path is now the combiner's ``y``, which subtracts the
east estimate that arrives from the east partitions' ``est_data`` pins
late in the clock (their budget is an output delay of 4.46 ns), and next
the XPIC's filter sums, whose base select and load enables are still
decoded from the phase ring. Both have an RTL fix since (section 9).

The ECO stage repaired 322 failing endpoints on the extracted parasitics,
changed 64 cells and took its estimate to -0.814 ns (total -9.8 ns, hold
+0.100 ns). After the whole top was routed again (0 violations after nine
passes) and one round of antenna repair with its own routing (33 nets,
then 0), the stage's extraction gave -0.910 ns: the repair gained
0.102 ns of the 0.20 ns that it estimated, and hold fell to -0.042 ns on
the new routes. The stage took 31 minutes at 12 threads.

8. Sign-off of run ``top, crossings``
-------------------------------------

``make signoff-top`` on the GDS of the run (``signoff run
signoff/sic_top.toml``, both modes), verdict SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - run ``top, routed``
     - run ``top, crossings``
   * - setup, func, slow
     - -2.313 ns, 444 endpoints, total -117.3 ns
     - -0.910 ns, 311 endpoints, total -64.3 ns, ``u_combiner_h/station_i[0]`` to ``u_combiner_h/y[4]``
   * - hold, fast
     - +0.012 ns
     - -0.042 ns, 2 endpoints, ``u_cfg_bridge/err_delay[2]`` to ``u_east_station/station_err_delay[2]``
   * - slew and capacitance on the nets between the bands
     - 16 slew and 37 capacitance pins
     - none
   * - other electrical faults
     - ``scan_in[17]`` without a port buffer
     - 8 capture SRAM outputs over their 64 fF limit (worst 87.1 fF), ``clkbuf_0_pclk`` fanout 16 against 8
   * - antenna
     - 42 nets
     - pass
   * - routing, DRC
     - pass, 0
     - 9,062 minimum-area and 9 spacing faults; 35,130 minimum-area and 4 M2.b in the deck
   * - LVS, grid, IR, power
     - pass, 0.236% VDD, 181.5 mW
     - pass, 0.221% VDD, 180.3 mW
   * - die
     - 4,828,896 um2
     - 4,834,851 um2 against the 4,510,000 goal

The routing faults come from the ECO stage's antenna round: the route
stage's database holds 61,662 minimum-area patch shapes in its wires, the
ECO stage's output none. A second ``detailed_route`` in one session reads
the wires back and drops the patches, as the ECO trial's first attempt
did when it read the whole routed top (100,655 Metal2 minimum areas). The
route stage's own database passed the router's check with 0 violations.
The hold miss sits on a net between the bands, which is marked dont_touch,
so hold repair could not buffer it; it appeared only on the new routes.

The project's own checks on this run: ``make scan-shift-final`` passes
(top chains of 1,087, 1,088, 1,088 and 71 flops, 3,334 scan flops, none
off a chain; the partition chains as before), ``make ir-total`` passes
(0.341% on VDD against 3%), and ``make flat-timing`` fails: setup
-0.994 ns and hold -0.044 ns, and 86 of 748 partition port budgets
exceeded in func at the slow corner, worst ``u_path_vh/est_data[0]`` at
7.382 ns against 4.460 ns (the combiner's ``y`` path). The partition was
signed off again on its rebuilt database: SIGNOFF PASS, 29 checks, setup
+0.110 ns, hold +0.047 ns.

9. Changes since the run
------------------------

- RTL (commit after ``5e7461e``, reasons from this run): the XPIC's filter
  sum base select and load enables are decoded a clock ahead into
  registers, replicated across the 32-bit multiplexers; the combiner lands the
  east estimate on a register in every clock, and ``y`` subtracts that
  copy. The testbench passes bit-exact with the unchanged cases, mutants
  28 of 30 and 17 of 20, four-state and error bound pass. Not yet through
  the flow.
- ECO stage: no second routing. The antennas that the route stage's
  routing left get a diode beside each of their gates before the stage's
  one routing (``TOP_ECO_ANTENNA_ROUNDS`` = 0). Not yet run.

Open after this run, each with its figure in ``signoff/pending``: setup
and hold, the capture SRAM outputs and the ``pclk`` root fanout, the
routing and DRC faults of the ECO's second routing, the outline goal, the
die aspect, the top's utilization, flat timing and the partition port
budgets. The repair's setup margin for the remaining gap between global
route and sign-off is not set: on this run the gap was 0.16 ns on the
worst path (-0.855 ns after the repair at global route, -1.012 ns
extracted on the routed database before the ECO stage), measured only
once.
