Design review
=============

The review was made on the plan before design work, by reading it against
the requirements, and each finding was shown by a failing case. Rows R1 to
R7 come from the first reading and S1 and S2 from a second one. Bench runs
are named as ``test=NAME`` of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With the error left in its own phase and no common frame, links at phases (TX against RX 1, error 0) and (4, 5) see ``err_valid`` in the same partition slot while their errors belong to estimates one sample apart. One of them updates tap ``k`` with a regressor one sample off and the taps run into saturation. A realignment after a stream error could also move the phase at run time.
     - serious
     - One sample frame aligned to ``rx_in_valid``, with the TX reference retimed into it at the west pins so that ``ref_valid`` reaches the partitions in a fixed slot. The partitions and the XPIC pair each error from the clock at which ``err_valid`` lands and ``ERR_DELAY``, and the pairing is defined for every phase (specification, sections Sample frame and Error pairing).
     - ``test=phases`` (all 64 phase pairs, bit-exact), ``test=workload`` (convergence)
   * - R2
     - With the core's registers kept in the ``pclk`` domain, ``presetn`` alone clears them, so an alignment offset of 12 drops to 0 in mid-traffic and every loop adapts on a meaningless error. A 7.44 ns stream-error pulse is missed by a sticky bit on the 20 ns clock 63% of the time, and a ``presetn`` between request and capture can make the core write 0.
     - serious
     - Every register that the core reads and every sticky status bit is a ``clk``-domain flip-flop reset by ``rst_n`` alone and reached through ``sic_cfg_bridge``. The bridge's held address and data have no reset, so a one-sided reset never writes other data than that presented.
     - ``test=rst_apb``, ``test=rst_core``
   * - R3
     - Equal bands of 245 um give the east band room for about 7,700 cells at 54% while about 12,500 were planned there (XPIC with a history of about 1,000 flip-flops, APB block, combiner stage 2). The die came to 49% overall instead of 54%.
     - serious
     - Bands sized from their contents (west about 180 um, east about 285 um), APB block and bridge moved to the west band, XPIC history counted, die about 2,225 x 1,420 um (specification, sections Floorplan and Sizes).
     - first top-level placement run (utilization per band and overall), ``scripts/check_floorplan.py``
   * - R4
     - The 40 um channel is made of two 20 um halos and the north and south margins are 20 um, so neither has placement rows. The plan put the error and RX stations and repeaters there, about 100 flip-flops and buffers with no legal site.
     - moderate
     - Stations at the channel mouths inside the bands. Crossings are routed unbuffered on Metal3 and Metal5 (about 0.3 ns for 1,760 um at the slow corner). Clock and reset pins sit above the west band.
     - first top-level placement run (``check_placement`` clean, no cell in a halo, delay and slew of the crossing nets at the slow corner), ``scripts/check_floorplan.py``
   * - R5
     - ``cfg_addr[6:0]`` spans 512 bytes in a 256-byte window, so a read of HH coefficient word 0x40 lands in the HV window. Read back 16 bits at a time, the coefficients need 96 words at ``TAPS = 24``, and a 24-bit value tears when an update falls between its two reads.
     - moderate
     - ``cfg_addr[5:0] = paddr[7:2]``, control at 0x00 to 0x0F with ten spare addresses, coefficients at 0x10 to 0x3F one 24-bit component a word. The I and Q of one tap can still come from different updates, and the specification says so.
     - ``test=registers`` (every register, spare and coefficient of every partition)
   * - R6
     - The PDK's SRAM model starts unknown, so the first window entries and regressors are X and every coefficient and output stays X. In silicon a core reset alone replays stale history into the update.
     - moderate
     - A fill counter per SRAM. Reads of words not written since reset return zero, and the update waits until ``D + E + TAPS - 1`` samples have been written. The model does the same.
     - ``test=rst_core`` (bit-exact from reset and after ``rst_n`` in mid-traffic), four-state reset simulation (``make four-state``)
   * - R7
     - At ``TAPS = 24`` and a deepest error offset of about 20, ``D = 240`` reads offsets 260 to 283. These wrap to 4 to 27 and correlate the error with samples 256 periods too new.
     - moderate
     - ``D`` is clamped at ``255 - E_max - (TAPS - 1)`` with ``E_max = 16``, and a clamp sets ``DELAY_CLAMPED``.
     - ``test=delays`` (``D`` at its maximum converges, above it clamped with the status bit set)
   * - S1
     - If the west column registers the error one clock later than the east column, the eight error phases fall on different partition cycles in the two columns. At one phase the same error is then paired with different samples in the two columns, and one pairing table cannot serve one master.
     - serious
     - No change needed. The error passes a station at clock 2 on the way to both columns, so every partition registers it at clock 3 and one table holds (specification, section Error pairing).
     - ``test=phases`` (all eight error phases, bit-exact)
   * - S2
     - The plan left the sign of the error open. The canceller and the XPIC need opposite update signs, so with one sign for both, one of the two loops diverges.
     - serious
     - The specification defines ``e = rx_out - decision`` in the phase reference of ``rx_out``. The canceller adds its step and the XPIC subtracts its step.
     - ``test=workload`` (both loops adapting together and converging)
