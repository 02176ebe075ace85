Full sign-off run of the routed partition
==========================================

The partition was rebuilt with the fixes that its first sign-off run called
for (``make path-final``, 28 minutes of detailed routing at 8 threads) and
signed off in full, both modes, every group (``signoff run
signoff/sic_path.toml --record``, 30 minutes at 6 jobs, DRC the longest at
30 minutes).

Fixes since the first run
-------------------------

- The scan stitching drives each scan output through a port buffer placed
  at the pin. The first run failed ``port_buffers`` on ``scan_out[3:0]``.
- Slew is repaired with a 20% margin (``SLEW_MARGIN``). The first run read
  0.633 ns at ``u_history.u_sram.u_macro/A_ADDR[4]`` against its 0.595 ns
  limit once extracted, where the flow's estimate had passed it.
- Hold is repaired with 0.10 ns of margin (0.05 ns before), which had left
  12 ps at the fast corner.

Verdict
-------

Every check passed. The first run, which wrote ``runs/signoff.csv`` failed only
``record``, because ``signoff/pending`` still held the row for the record,
which the tool requires to be removed once nothing fails under it::

    SIGNOFF FAIL sic_path (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

The row was removed and the same database run again (``signoff run
signoff/sic_path.toml``, 29 minutes at 6 jobs), which the top's ``levels``
check reads::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sic_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures are those below, equal to the recorded ones.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.110 / 1.225 / 1.500 ns
   * - hold slack, func, slow / typical / fast
     - 0.183 / 0.101 / 0.047 ns
   * - setup slack, shift, slow
     - 10.138 ns
   * - clock latency at the slow corner, skew
     - 1.461 ns, 0.169 ns
   * - port skew
     - 0.123 ns
   * - clock slew at the typical corner
     - 39 ps
   * - power on the bench's workload
     - 32.2 mW (clock 11.5 mW)
   * - static IR drop, fed at the partition's TopMetal1 pins
     - 1.44 mV, 0.120% (limit 1.5%)
   * - DRC, LVS, router violations, antenna
     - 0, clean, 0, 0
   * - utilization with the SRAM
     - 61.8%
   * - coverage, from the top's bench
     - 99.5% lines, 99.4% branches
   * - mutants
     - 96.7% (29 of 30), control 100%

Notes of the tool that stand
----------------------------

- ``rtl``: not a full proof; 3 of 6,598 compare points rest on 20,000
  random cycles (``u_fir.partial_iq_low[21]``, ``u_fir.partial_iq_low[43]``,
  ``u_fir.partial_qi_low[43]``).
- ``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the scan outputs out; the chains are shifted by ``make
  scan-shift-final``.
- ``mutants``: survivor 30, ``u_fir.operand_sample`` is never reset
  (``rtl/sic_path_fir.sv``, line 90); no port sequence shows it, as listed
  in the README.
- ``lvs``: the SRAM is a black box, the kit's.
- ``power``: activity from a run without cell delays, so glitch power is
  left out.
- ``ir``: ideal supplies at the partition's own pins; the top's share is
  added by ``make ir-total``.

The setup slack fell from 0.308 ns in the first run to 0.110 ns. In both
runs the worst setup check is the clock-gating check from the ``rst_n`` port
(input budget 3.72 ns) to the enable of a coefficient group's clock gate
(``u_coef.g_group[3].u_gate.u_cell`` first, ``u_coef.g_group[0].u_gate.u_cell``
now), which opens while ``rst_n`` is low. The placement is the same; the two
builds differ in the repair after the tree, and the path was not analysed
further.
