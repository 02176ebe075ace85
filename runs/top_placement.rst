Top placed with early partition views
=====================================

We placed ``sic_top`` three times with the four partitions as blocks, from
the LEF and the per-corner Liberty of the placed partition, and timed it at
the slow corner with the sign-off SDC of each mode and ideal clocks
(``make top-report``).

The XPIC sets the size of the top. In the last run it holds 372,000 um2 of
the top's 444,000 um2 (scan flops counted), so the east band is 497 um wide
at 54%. The west band holds 58,000 um2 of logic beside its two upright
SRAMs and is only as wide as the SRAMs and one halo, 144.5 um, which puts it
at 52%.

Cause
-----

In the first run the worst path before repair missed by 7.03 ns. It ran
from the V combiner's station through stage 2 straight into the XPIC operand
register::

    0.42 ^ u_combiner_v/station_q[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    ...
   13.88 v u_xpic/operand_y_v[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -7.03 slack (VIOLATED)

Setup repair, bounded to 300 moves, brought that path to -0.36 ns. The worst
path after it was the configuration read-back, where one ``sg13g2_nand3b_1``
of the bridge drove 0.42 pF across the die with a 5.7 ns slew::

    5.73 v u_cfg_bridge/_0699_/Y (sg13g2_nand3b_1)
   11.81 ^ u_cfg_bridge/link_rdata[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   -4.938 slack (VIOLATED)

In the last run the worst register path is 118 points long, from the XPIC's
phase counter through the operand select and a multiplier into
``u_xpic/q_term_low_v[5]``, and the worst recovery path carries the core
reset from its synchronizer in the west band across the channel::

    1.671 ^ wire22517/X (sg13g2_buf_8)
    3.857 ^ place20462/X (sg13g2_buf_2)
    7.213 ^ u_combiner_h/partial_q[0]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_2)
   -1.390 slack (VIOLATED)

Fix
---

The placement hook now repairs slew and load once more after setup repair.
The misses that remain cross between the bands or decode a counter into a
wide fan-out, and need RTL changes. The reset tree
needs either a synchronizer stage in the east band or a built tree.

.. list-table::
   :header-rows: 1

   * - run
     - partition view (um)
     - die (um)
     - func WNS / TNS (ns)
     - shift WNS / TNS (ns)
   * - first, before repair
     - 910.56 x 884.52
     - 2522.88 x 1849.26
     - -7.03 / -1274.5
     -
   * - first, placed
     - 910.56 x 884.52
     - 2522.88 x 1849.26
     - -4.938 / -188.8
     - 0 / 0
   * - second, placed
     - 829.92 x 892.08
     - 2351.52 x 1864.38
     - -1.279 / -33.4
     -
   * - last, placed
     - 950.88 x 816.48
     - 2623.68 x 1713.18
     - -1.429 / -111.6
     - -1.176 / -5.47

The shift misses of the last run are the reset's 7.44 ns bound, which in
shift runs from ``rst_n`` through the test bypass to the same flops.

Not checked
-----------

The partition views come from a placed partition, so their clock latency
is zero; the top's tree has nothing to balance against yet. Hold is not
judged before the tree. A run between the second and the last found the
top's scan ports unmatched by the SDC (a regular expression that OpenSTA did
not apply to bus bits); its timing is left out here.
