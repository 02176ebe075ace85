Partition placed at full size
=============================

We placed ``sic_path`` on its own floorplan five times while the RTL
settled, the last two at ``TAPS`` = 12. Every run carries the scan flops,
the six clock gates and the SRAM, and is timed at the slow corner (1.08 V,
125 C) with 5% derates, the func SDC and ideal clocks. The figures come
from ``make path-report`` and ``make path-check``.

Cause
-----

The first run met the floorplan checks but missed the period by 1.10 ns.
Setup repair in the placement stage had strung 33 ``rebuffer`` cells in
series on the worst path, so it ended at 7.96 ns::

    3.56 ^ _31943_/Y (sg13g2_o21ai_1)
    4.46 ^ rebuffer24491/X (sg13g2_buf_1)
    ...
    7.78 ^ rebuffer24399/X (sg13g2_buf_1)
    7.96 ^ u_fir.accumulator_q[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -1.096 slack (VIOLATED)

Taking every rebuffer out of that database in a scratch session gave
-1.06 ns, so the chains cost little here. The real path is 45 stages from
the partition's cycle counter, through the decode that selects the
accumulator input, the accumulator add, the rounding and the saturation, to
``est_data``. The repair also ran 649 s on 10% of the violating endpoints
without reaching them.

Fix
---

Repair after placement is now bounded to 300 moves and any rebuffer that is
driven by another rebuffer is removed afterwards. Both are in the stage's
hook, so a later RTL change reruns them. The long paths need RTL changes.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells at synthesis
     - outline (um)
     - repair
     - WNS (ns)
     - TNS (ns)
   * - first
     - first drop, ``TAPS`` = 16
     - 33,278
     - 987.84 x 816.48
     - 649 s, unbounded moves
     - -1.096
     - -81.1
   * - second
     - filter multiply split in halves, ``TAPS`` = 16
     - 33,402
     - 910.56 x 884.52
     - 118 s, 300 moves
     - -0.951
     - -209.6
   * - fourth
     - ``TAPS`` = 12
     - 30,982
     - 829.92 x 892.08
     - 134 s, 300 moves
     - -1.015
     - -160.2
   * - last
     - paths rebalanced in the RTL, ``TAPS`` = 12
     - 32,120
     - 950.88 x 816.48
     - 300 moves
     - -0.057
     - -0.057

In the second and the fourth run the worst path starts at the cycle counter
and spends 1.2 to 1.7 ns in the buffers of the tap-select fan-out before the
multiplier of ``u_fir.partial_iq_low``::

    0.396 ^ u_seq.cycle_count[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    1.594 ^ place21589/X (sg13g2_buf_2)
    ...
    7.839 v u_fir.partial_iq_low[42]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   -1.015 slack (VIOLATED)

The next group, at -0.89 ns, runs from ``u_lms.update_active`` through the
regressor-bank select into the update products. With the partition's paths
rebalanced in the RTL, the last run missed on one endpoint only,
``u_fir.partial_qq_low[20]``, by 57 ps. Its floorplan holds 364,143 um2 of
cells (scan flops counted) on 700,329 um2 of rows, and the placed
partition has 28,798 cells, 2,797 of them buffers. The shift mode had no
setup miss in any run.

Not checked
-----------

Hold is not judged before the tree. A third run at ``TAPS`` = 16 passed the
floorplan check (897.12 x 899.64 um) and was replaced by the ``TAPS`` = 12
run before we timed it. Runtimes of the last run on 8 threads: synthesis
67 s, floorplan 59 s, placement 323 s, the three views 32 s.
