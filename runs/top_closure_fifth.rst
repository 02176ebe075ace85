Top closure, fifth pass: the XPIC's staged coefficient write
===========================================================

Run ``top, anchored second stage`` (``runs/top_closure_fourth.rst``) failed
sign-off setup by 0.44999 ns on the XPIC's coefficient update, where
``written = saturate16(old - delta)`` drove the 16 taps, the old-value
forward and the four operand lanes' bypass in the same clock.

1. The change
-------------

Commit ``00eade5`` registers the new value (``staged_i``, ``staged_q``)
before it is written. The taps and the lanes' bypass take it from the
register, and every XPIC write lands one clock later: the first updated
XPIC coefficient comes 6 clocks after the error pin register, against the
bound of 8 (Specification, Latency budgets). The model, the reference and
leak cases and the error-bound check follow. ``make error-bound`` reads 7
clocks in every partition and 6 in the XPIC, and the top bench passes 12
of 12.

A reading of the change found that no top case reaches ``XPIC_CLEAR``
against a write in flight, and that the two forwards into the old value can
never fire (Design review, V8). Commit ``ffea6e1`` removes the forwards and
selects a sum from the identity after saturation, so that the late clear
no longer heads the adder. A unit bench (``make xpic-unit``) drives the
clear at the landing clock and one and two clocks before, resets in
mid-update and errors at any spacing, and failed on each of four broken
copies of the XPIC (Verification plan).

Both runs use the RTL, partition and placement hooks of ``top, anchored
second stage`` otherwise, at 8 threads.

2. Run ``top, staged write`` (``00eade5``)
------------------------------------------

Placement to GDS (``make top-final``), then ``signoff run
signoff/sic_top.toml --only slack``.

- placement, ideal clocks: worst ``u_xpic/low_v_qi[16]`` +0.123 ns;
- global route, after its repair: -0.180 ns (TNS -3.1 ns, 38 endpoints,
  ``u_xpic/low_h_iq[17]``), against -0.571 ns (TNS -177.7 ns, 621
  endpoints) in ``top, anchored second stage``; no overflow;
- ECO stage::

    [INFO FLW-0990] eco routed, sign-off parasitics: setup -0.849 ns (total -10.9), hold -0.039 ns
    [INFO FLW-0938] u_combiner_h: y clocked through 0 buffers, setup into y 2.413 ns, out of y 2.405 ns
    [INFO FLW-0938] u_combiner_v: y clocked through 0 buffers, setup into y 2.733 ns, out of y 3.279 ns
    [INFO RSZ-0032] Inserted 75 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.097 ns (total 0.0), hold 0.101 ns
    [INFO FLW-0991] eco: 179 cells new, removed, resized or moved; wires removed from 39479 nets
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup -0.733 ns (total -9.4), hold 0.092 ns

- sign-off's timing of the final database::

    FAIL  slack
            fail setup/func/slow_1p08V_125C: -0.73269 ns (at least 0), u_xpic/total_h_i[0]$_DFFE_PN0P_/Q to u_xpic/total_h_i[31]$_DFFE_PN0P_/D; 28 of 7320 endpoints miss, by 9.368 ns in all
    figures: period_ns=7.44 setup_slack_ns=-0.73269 hold_slack_ns=0.09215

No endpoint of the coefficient update (``staged_*``, ``old_*``, the taps,
``coef_*``) misses. The misses are the H and V sums, every one from
``u_xpic/total_h_i[0]`` (-0.733 to -0.072 ns), and the multiply
``u_xpic/coef_v_q[2]`` to ``low_v_qi[14..18]`` (-0.281 ns worst). In run
``top, anchored second stage`` the sums had +0.583 ns and more at sign-off,
from ``base_h_i[1]``. At global route the path from ``total_h_i[0]`` ran
through 45 cells, most of them ``nand2`` in one carry chain, with an
``o21ai_1`` driving 32 fF at 0.51 ns of slew near its start.

The ECO stage's repair again read +0.097 ns before routing and -0.733 ns
after it, so its estimate (wire-load models for the nets it touches) is
still not sign-off's.

3. Run ``top, staged write without forwards`` (``ffea6e1``)
------------------------------------------------------------

Placement to detailed routing only, judged at global route:

- global route, after its repair: -0.425 ns (TNS -5.4 ns, 33 endpoints,
  ``u_xpic/update_iq[21]``); the flow's report after the antenna repair
  -0.566 ns (TNS -7.6 ns), against -1.002 ns (TNS -25.1 ns) in ``top,
  staged write``.

It was not taken further.

4. What is left
---------------

- The sums' accumulate path from ``total_h_i[0]`` and the multiply from
  ``coef_v_q[2]``, both in the XPIC filter's multiply-accumulate
  depth. Each moved by more than 1 ns between runs of nearly the same RTL,
  with synthesis mapping the prefix adder as a carry chain. A register in
  the sums or the product within the RX budget (12 of 16 clocks), or a
  mapping that keeps the prefix structure, comes first.
- The ECO stage's repair estimate.

Not run on either database: the rest of sign-off, flat timing, scan
shift and the floorplan check.
