First sign-off run of the routed partition
==========================================

We ran the timing and layout groups of the sign-off tool on the partition
built by ``make path-final`` (``signoff run signoff/sic_path.toml --only
timing,layout``, 5.5 minutes at 8 threads). It extracts its own parasitics
and times every mode at the slow, typical and fast corners with 5% derates.
The function, logic and deck groups were not run.

Every item passed except three in ``electrical``::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history.u_sram.u_macro/A_ADDR[4] 0.6329 ns (at most 0.5952)
    fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_history.u_sram.u_macro/A_ADDR[4] 0.6329 ns (at most 0.5952)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

The SRAM address pin is driven from the sequencer across the partition, and
the scan outputs are the last flops of the chains, which the stitching
connects to the ports directly. Both need a fix in the flow: a slew margin
or an explicit buffer on the SRAM's inputs, and an output buffer on every
scan port after stitching.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - 0.308 / 1.226 / 1.501 ns
   * - hold slack, func, slow / typical / fast
     - 0.130 / 0.070 / 0.012 ns
   * - setup slack, shift, slow
     - 9.887 ns
   * - clock latency at the slow corner, skew
     - 1.463 ns, 0.161 ns
   * - port skew
     - 0.126 ns
   * - clock slew at the typical corner
     - 41 ps
   * - power on the bench's workload
     - 32.3 mW (clock 11.7 mW)
   * - static IR drop
     - 1.18 mV, 0.098% (limit 1.5%)
   * - wire length
     - 1,052,171 um
   * - utilization with the SRAM
     - 61.7%

Not checked
-----------

Gate-level simulation, equivalence, structure, crossings, DRC, LVS and the
mutant and coverage checks were not part of this run. The IR drop is fed at
the partition's own TopMetal1 pins with ideal supplies, so the top's share
is not in it.
