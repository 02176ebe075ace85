Top closure, fourth pass: the combiners' second stage
=====================================================

Run ``top, reset third stage`` (``runs/top_closure_third.rst``, section 11)
passed the crossing check with the three-flip-flop core reset, and failed
setup and hold at sign-off on ``u_combiner_h``'s station-to-``y`` paths.
The top here has the same RTL and the same partition (its databases and
stamps were taken from that run, so the partition stages did not run
again); only the top's placement changes.

1. Where ``y`` lost its time
----------------------------

The worst path of run ``top, reset third stage`` at sign-off::

    u_combiner_h/station_est_q[0]$_DFF_PN0_/Q   (sg13g2_sdfrbpq_1)   0.5145
    u_combiner_h/hold15017/X                     (sg13g2_dlygate4sd3_1) 0.9288
    u_combiner_h/_0703_/Y                        (sg13g2_nand3_1, 35.6 fF)  0.4866
    u_combiner_h/_0802_/Y                        (sg13g2_nand3b_1, 49.1 fF) 0.6784
    ...
    u_combiner_h/y[12]$_DFFE_PN0P_/D  arrival 11.5090, required 11.1758
    -0.3331   slack (VIOLATED)

Its 28 gates took 6.5 ns for a 17-bit subtraction and the saturation,
with weak gates driving 30 to 50 fF of wire, and the capture clock ran
through all eight useful-skew buffers of the ECO stage, so hold repair put
a 0.93 ns delay gate on the estimate register's output, which feeds the
long path too. The cause lies in the placement. Global placement put the
stage's logic over the partition cluster, between the partial sums' west
registers and the east band, and the band assignment moved about 450 cells
of each combiner into the nearest 25 um bins with room, in database order.
After global placement and the band assignment the stage's 90 registers
spread over 165 x 480 um (``u_combiner_h``), and the gates of the path
above lay on a chain of 574 um.

Placing the moved cells again, in order of lane, bit and logic level, was
tried on that run's placement and dropped:

- moving the other cells out of a window of the group's size scattered
  1,547 of them, the XPIC's among them, and the XPIC's worst setup before
  placement repair went from -1.44 ns to -7.69 ns;
- placing the group into the free room around its mean height, without
  moving other cells, left the chain at 667 um, since the room there is
  uneven.

2. Second-stage registers fixed before global placement
-------------------------------------------------------

Commit ``a29d7fa`` fixes each combiner's 90 second-stage registers before
global placement (``flow/sic_top/pre_global_place.tcl``): each bit of the
landed east estimate on the row of its partition pin at the east band's
edge, the station of the same lane and bit beside it, and the ``y`` bit of
that lane and bit 60 um further east. Global placement places the logic
between them, and the registers are released for legalization after it::

    [INFO FLW-0973] anchors: u_combiner_h, 90 second-stage registers fixed at x 2221.92 to 2317.44 um, rows 1183.14 to 1357.02 um
    [INFO FLW-0973] anchors: u_combiner_v, 90 second-stage registers fixed at x 2221.92 to 2317.44 um, rows 419.58 to 589.68 um

After global placement and the band assignment:

.. list-table::
   :header-rows: 1

   * - item
     - ``top, reset third stage``
     - ``top, anchored second stage``
   * - mean length of the stage's nets in the east band, ``u_combiner_h`` (um)
     - 95.8
     - 22.8
   * - the same, ``u_combiner_v`` (um)
     - 78.6
     - 21.6
   * - length of the worst path's chain above (um)
     - 574
     - 267
   * - first setup repair after placement (ns)
     - -1.438, ``u_combiner_h/y[12]``
     - -1.046, ``u_xpic/low_v_qq[18]``

3. Run ``top, anchored second stage``
-------------------------------------

The top's flow from placement to GDS at 8 threads (``make top-final`` on
commit ``a29d7fa``), then ``signoff run signoff/sic_top.toml --only slack``.

- global route: no overflow; setup -0.571 ns (TNS -208.1 ns) after its
  repair, on the flow's parasitics, on ``u_xpic/g_tap[10].value_i[2]``
  (-0.568 ns on ``u_xpic/g_tap[9].value_i[4]`` in ``top, reset third
  stage``);
- routed, before the ECO stage, on sign-off's parasitics: setup -0.591 ns
  (TNS -94.7 ns), hold -0.015 ns;
- ECO stage::

    [INFO FLW-0938] u_combiner_h: y clocked through 0 buffers, setup into y 2.850 ns, out of y 2.862 ns
    [INFO FLW-0938] u_combiner_v: y clocked through 0 buffers, setup into y 2.573 ns, out of y 3.142 ns
    [INFO FLW-0939] y skew buffers: 0
    [INFO RSZ-0032] Inserted 55 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.023 ns (total 0.0), hold 0.101 ns
    [INFO FLW-0991] eco: 139 cells new, removed, resized or moved; wires removed from 39487 nets
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -0.450 ns (total -59.1), hold 0.089 ns

Detailed routing ended with 0 violations, and two antenna rounds took 13
nets to none. Sign-off's timing of the final database::

    FAIL  slack        38 of 39 items passed, 149 s
            fail setup/func/slow_1p08V_125C: -0.44999 ns (at least 0), u_xpic/delta_i[1]$_DFF_PN0_/Q to u_xpic/coef_v_i[14]$_DFF_PN0_/D; 274 of 7246 endpoints miss, by 59.05 ns in all
    figures: period_ns=7.44 setup_slack_ns=-0.44999 hold_slack_ns=0.089301

.. list-table::
   :header-rows: 1

   * - item
     - ``top, reset third stage``
     - ``top, anchored second stage``
   * - setup into ``u_combiner_h``'s ``y`` in the ECO stage, sign-off's parasitics (ns)
     - -0.033 after 8 skew buffers (the top's worst before them -0.960)
     - +2.850 without skew
   * - ``y`` skew buffers
     - 72 (8 stages on ``u_combiner_h``)
     - 0
   * - ECO estimate after repair (ns)
     - -0.036
     - +0.023
   * - setup at sign-off, slow, func (ns)
     - -0.33314, ``u_combiner_h`` station to ``y``
     - -0.44999, ``u_xpic/delta_i`` to ``coef_v_i``
   * - ``u_xpic/coef_v_i[14]`` at the final database (ns)
     - -0.156
     - -0.450
   * - hold at sign-off (ns)
     - -0.1121
     - +0.089301
   * - endpoints missing setup
     - 100
     - 274

4. What fails now
-----------------

The combiners' second stage has more than 2.5 ns of setup slack on the
routed database, without useful skew, and hold is met. What misses is the
XPIC's coefficient update: ``written = saturate16(old - delta)``, a 23-bit
subtraction and saturation, feeds the 16 tap registers of each part and
the bypass into ``coef_h``/``coef_v`` in the same clock (Specification,
Latency budgets, XPIC column, clock 5). Synthesis maps it as a chain of
about 35 gates. On the final database of ``top, reset third stage`` the
same endpoint read -0.156 ns, behind that run's combiner misses.

The path's cells and wires are the same before and after the ECO stage
(13,134 um of wire on the two worst paths before, 13,127 um after), and
with the extraction of the database before the stage it read -0.531 ns.
So the stage did not repair it, although its estimate after repair read
+0.023 ns. Section 6 gives the cause. The bypass into ``coef_h`` and
``coef_v`` keeps the whole subtraction and saturation in the clock of the
write, so a register stage on the tap writes alone would not take it off
this path. A fix has to change when a fetched coefficient sees a write
(Specification, XPIC), or map the subtraction for depth. Neither has been
built.

Not run on this database: the rest of sign-off (only ``slack``), flat
timing, the scan shift and the levels around the ECO partition.

5. Pictures
-----------

The east band after placement, from y = 100 um to 1,500 um, with the
combiners' cells in orange, flip-flops red, other cells blue and buffers
green: ``runs/sic_top_combiners_spread.png`` (run ``top, reset third
stage``) and ``runs/sic_top_combiners_anchored.png`` (this run). Both were
drawn from the runs' ``3_place.odb`` by::

    openroad -python -exit flow/common/picture.py build/flow/sic_top/results/3_place.odb PICTURE.png \
      --width 500 --window 2150 100 2729.28 1500 --highlight u_combiner_h/ --highlight u_combiner_v/

6. The ECO stage's estimate
---------------------------

Every repair in the ECO stage warned::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage reads the extracted parasitics and then repairs, but the
resizer had no parasitics source, so it estimated every net that it
changed or tried with wire-load models. Run on this run's routed database
in a scratch folder, the stage as it stood gave::

    [INFO FLW-0990] eco after repair, before placement: setup 0.023 ns (total 0.0), hold 0.101 ns
    PROBE after repair (resizer parasitics) u_xpic/coef_v_i[14]$_DFF_PN0_/D 0.119
    PROBE after repair, extracted parasitics re-read u_xpic/coef_v_i[14]$_DFF_PN0_/D -0.398
    [INFO FLW-0990] eco after repair, extracted parasitics re-read: setup -0.422 ns (total -52.2), hold 0.101 ns

The whole top read -0.422 ns at that point with the extraction, and
-0.450 ns after the stage's routing. So the losses against the estimate
that ``runs/top_closure_third.rst`` records for the stage's routing
(-0.015, -0.076 and -0.297 ns), and the -0.473 ns here, are mostly errors
of the estimate. Commit ``6876ac0`` sets
placement estimates as the source and reads the extraction again before
the repair. On the same database the repair then works on the paths as
they are and stops short of them::

    [INFO RSZ-0040] Inserted 188 buffers.
    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0990] eco after repair, before placement: setup -0.251 ns (total -12.3), hold 0.101 ns

The XPIC's update paths are out of reach of sizing and buffering, which
confirms section 4.

The whole stage with that change was then run on the same routed database
(``make top-final`` on commit ``6876ac0``). It ended far worse::

    [INFO FLW-0990] eco after repair, before placement: setup -0.251 ns (total -12.3), hold 0.101 ns
    [INFO FLW-0991] eco: 324 cells new, removed, resized or moved; wires removed from 39489 nets
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -3.735 ns (total -427.2), hold 0.083 ns

Its worst path, ``u_xpic/delta_i[1]`` to ``u_xpic/g_tap[10].value_i[10]``,
runs through a string of about 40 ``rebuffer*`` cells (``buf_1``) that the
repair put on the output of ``u_xpic/_42628_``, each of 0.1 to 0.3 ns.
With placement estimates the repair took such chains for gains, as
repair_timing is known to do on a side path. The change is therefore not
kept as it stands: a repair on honest parasitics needs the chains kept
out (no buffering in this stage, or the flow's removal of chained
rebuffer cells after it) before it can be judged. The stage on main, like
release 1.0's, keeps the wire-load estimate, and its figures after repair
are not to be trusted for nets that it touched.
