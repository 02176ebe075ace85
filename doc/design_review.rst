Design review
=============

The review was made on the plan before design work, by reading it against
the requirements, and each finding was shown by a failing case. Rows R1 to
R7 come from the first reading, S1 and S2 from a second one, and R8 from a
reading of the APB side's reset crossings in the RTL. Rows V1
to V7 come from a reading of the changed top plan for timing closure and
the outline, and V8 from a reading of the XPIC's staged coefficient write. Bench runs are named as ``test=NAME`` of the top-level
testbench.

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
     - Every register that the core reads and every sticky status bit is a ``clk``-domain flip-flop reset by ``rst_n`` alone and reached through ``sic_cfg_bridge``. The bridge's held address and data have no reset. A ``presetn`` that falls shortly before the edge that would load the request must not let the request and the held bits see different load enables. Both therefore load from one start register that ``presetn`` does not clear, and the held bits take the address, direction and data that the APB side captured from the bus at the edge that took the transfer. The APB state machine reads ``presetn`` through a ``pclk``-timed copy, one flip-flop whose fall reaches every state bit at the same edge. A metastable copy has the rest of the 20 ns period to settle, as a synchronizer's first stage has. Apart from that copy, only the start register reads ``presetn``, and it rises no sooner than the edge after the one that took the transfer, so a capture disturbed by a falling ``presetn`` is never sent. Whatever the fall's timing, the presented write goes out whole or not at all. Only the ``pready`` and ``pslverr`` outputs are cleared at once, and nothing in the slave reads them. The start register adds one wait state to every core-side access.
     - ``test=rst_apb`` (``presetn`` 1 ns before the edge that ends the setup phase, cycles 1, 2 and 3 of a write and the cycle with ``pready`` high, with a partition read ahead of each and the master clearing its write data with the reset, the register read back as it was or as written, every other register unchanged), ``test=rst_core``. A zero-delay run cannot show the race, which rests on the structure.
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
   * - V1
     - The extra register in the XPIC filter moves the ``rx_out`` register from clock 12 to clock 13, because the two multipliers are busy in all 8 clocks and the V sum has no slack. Every error then lands one clock later against the frame. At phase 8 the pin register loads at clock ``21 + 8*ERR_DELAY`` (clock 5 of frame ``n + ERR_DELAY + 2``), the partition error register loads at the end of cycle 4 and takes ``E = ERR_DELAY``, and the XPIC takes history entry ``ERR_DELAY + g``. Both should be one sample deeper, so all four partitions and the XPIC update with the regressors of sample ``n + 1`` and the taps run off as in R1. The plan updates the latency tables but not the error pairing.
     - serious
     - Keep ``rx_out`` at clock 12 and state how: the ``rx_out`` register takes the rounded and saturated V sum directly in place of the ``out_v`` register, and H has a clock of slack. If ``rx_out`` moves after all, the specification's Error pairing table, the partition's pairing rule (a partition RTL change and a new partition sign-off) and the XPIC's entry select move with it.
     - ``test=phases`` (all eight error phases, against a model that keeps the specification's pairing), and a case to be added that converges at error phase 8
   * - V2
     - With the first option for the TX V reference, both columns take ``ref_valid`` at clock 3, so every partition frame starts one clock later while the error still reaches the partition error register at clock 3. At error phase 1 the pin register loads at clock ``13 + 8*ERR_DELAY`` and the partition error register at clock 7 of frame ``n + ERR_DELAY + 1``, now the end of cycle 3, so the partition takes ``E = ERR_DELAY + 1`` where the table gives ``ERR_DELAY``. The bank is read with the same wrong ``E``, so no ``ERR_PHASE`` is raised and every partition adapts on regressors one sample old. The estimate also loads at clock 1 of frame ``f + 2``, so ``EST_SLOT`` is set in every frame.
     - serious
     - Take the second option (today's timing, one driver sized for the whole crossing and a branch buffer at the east edge), so that ``ref_valid`` stays at clock 2. A station on the reference is allowed only with one more error register for all four partitions (partition error register at clock 3 becomes clock 4, first coefficient at clock 8, no margin left) and the slot check moved to the same clock.
     - ``test=phases`` (all 64 phase pairs, bit-exact), ``test=workload`` (``STATUS`` reads ``EST_SLOT`` clear)
   * - V3
     - ``est_valid[2]`` and ``est_valid[3]`` land on a station register in the west band before the estimate slot check, so they are high in the cycle after clock 1. The check takes any ``est_valid`` outside the cycle after clock 0 as a fault, so ``EST_SLOT`` is set in every frame from frame 2 on in normal traffic, and firmware can no longer see a partition whose frame disagrees with the top's.
     - moderate
     - The plan states that the landed bits are checked against the slot one clock later than ``est_valid[0]`` and ``est_valid[1]``. The specification gives both slots.
     - ``test=workload`` and ``test=phases`` (``STATUS`` read against the model's ``EST_SLOT``), ``test=streams`` (a restart still sets it)
   * - V4
     - Capture busy and done are put on the multiplexed east read bus. They are not read data. ``done`` is a one-clock pulse that sets the sticky ``CAPTURE_DONE`` bit, and ``busy`` must reach the bridge in every clock so that a ``CAPTURE`` write during a capture is ignored. If a capture ends while the bus carries a VH coefficient read or nothing, ``CAPTURE_DONE`` is never set and firmware polling it waits for ever. A second ``CAPTURE`` write 100 frames into a capture is taken as an arm, and the running capture starts again at word 0.
     - moderate
     - Busy and done leave the capture as flip-flops and cross as two nets of their own onto their own registers in the west band, landing in the same clock as each other. The read bus carries only read data and its valid. The specification's Capture section gives the clock of the landing.
     - ``test=capture`` (``CTRL.CAPTURE`` reads busy, ``CAPTURE_DONE`` set at the end, a ``CAPTURE`` write 100 frames into a running capture ignored)
   * - V5
     - Two nets between the bands are missing from the plan's list: ``rx_in_valid`` into the east copy of the phase ring, and the synchronized core reset. Under the rule that every crossing lands on one register, both get a station. A registered ``rx_in_valid`` puts the east ring a clock behind ``phase``, and with it the station, ``y``, the XPIC and ``rx_out``, which then loads at clock 13, so the partitions pair the errors of phase 8 one sample off as in V1. A reset station makes the east band leave reset a clock after the west. The ``rx_in_valid`` at the first accepted edge (the third after ``rst_n`` rises) then starts the west frame, but the east ring is still in reset and misses it, so frame 0 gives no ``rx_out_valid`` and an error at that edge is lost.
     - moderate
     - The plan lists both nets and exempts them from stations. ``rx_in_valid`` reaches the ring from one driver sized for the crossing (4.09 ns after its 3.35 ns input delay). The reset synchronizer's two stages stay in the west band, and its synchronized reset clears one register in each band, which loads a constant 1, so both bands leave reset at the same edge, a clock after the second stage, and ``test_mode`` bypasses the synchronizer for both. A second-stage copy per band, each loading from the one first stage, failed sign-off's crossing check, since the first stage then fed two flip-flops.
     - ``test=rst_core`` (valid at the fourth edge after release, bit-exact after it), sign-off's crossing check, ``test=streams`` (restarts), scan shift simulation (``make scan-shift``)
   * - V6
     - The goal of 4,510,000 um2 is 463,554 / 0.54 = 858,433 um2 plus the cluster with its halos (1,981.60 x 1,712.86 um = 3,394,203 um2) and four SRAM keep-outs (4 x 138.78 x 456.64 um = 253,490 um2). That counts the margins beyond the halos and the core insets as rows, while the specification takes utilization over the rows. At 54% of the rows, with 20.16 um margins and the west band at the 144.48 um that its SRAMs allow, the die is 2,646.88 x 1,713.18 um = 4,534,582 um2. With 50.4 um margins it is 2,630.08 x 1,773.66 um = 4,664,868 um2. A 4,510,000 um2 die with 50.4 um margins leaves 720,600 um2 of rows, 64% full, which the floorplan check fails above 56%. The 150 to 450 scan flip-flops that the stations and the XPIC register add (10,000 to 29,000 um2 of cells) are not counted.
     - moderate
     - The plan derives the die from the rows, with the core insets, the margins sized from their tracks, the SRAM keep-outs as placed and the new registers counted, and takes that area as the goal. If the goal stays below it, ``top_utilization`` stays an open item with its figure, and no band is filled past the check's limit to reach it.
     - ``scripts/check_floorplan.py`` (band and top utilization), first top placement of the new RTL
   * - V7
     - The west band is sent back toward its cells' width, but its width was set by routing. At 144 um about 350 nets overflowed its vertical tracks, at 192 um the passage of 68 um beside its upper SRAM overflowed (316 overflows), and at 240 um some runs still left 2 at the north margin's west end. The stations change where nets cross, not what runs beside that SRAM: HH's pins face it, and HH's estimate, error, reference and configuration nets, HV's configuration bus and read data, the alignment offsets and the west scan ports still pass there. At 144.48 um the passage is 20.9 um, a third of the one that overflowed. The first global route must then end with overflow, and the antenna repair after detailed routing, which reroutes incrementally, has already stopped the stage with GRT-0232 on such overflow.
     - moderate
     - The west band stays at 240 um until the vertical track demand beside its upper SRAM is counted like the margins' and a global route of the new structure ends without overflow at the narrower width. The die goal in V6 takes the west band from that count.
     - first top-level global route of the new RTL (no overflow), ``scripts/check_floorplan.py``
   * - V8
     - Registering the XPIC's new coefficient value before the write adds a clock to the XPIC's error loop. A write whose sum is formed in the clock of an ``XPIC_CLEAR`` would land after the clear with the old tap's value, and the old value for an update loaded in the clear's clock must be the identity, or the interface's rule (later writes of the update add their step to the identity) breaks. Neither case is reached by the top-level cases, which clear only with traffic stopped: a version without the clear on the staged sum and one without clear priority on the old value both passed the top bench. The two forwards of an in-flight write into the old value can never fire, since a tap comes back only with the fourth error after, and they load the sum on the path being shortened.
     - moderate
     - The specification gives the XPIC 6 clocks from the error pin register to ``w_HH[g]`` (``w_VV[g]`` at clock 9), against the bound of 8 for the first updated coefficient. The sum from the identity is formed beside the other and selected after saturation, the old value takes the identity in the clear's clock, and the forwards are removed, with the argument checked in a unit bench.
     - ``make error-bound`` (6 clocks in the XPIC at every phase and ``ERR_DELAY`` 0, 7 and 15), ``make xpic-unit`` (clears at the landing clock and one and two clocks before, forward hits counted)
   * - R8
     - A core-side read waits on the core with no acknowledge yet when ``rst_n`` falls shortly before a ``pclk`` edge. The core-ready synchronizer's output, which ``rst_n`` clears between edges, decides the next state of ``pready``, ``pslverr``, ``prdata`` and the APB state, which ``presetn`` alone resets. The fall can reach ``pready``'s input before the edge and ``pslverr``'s after it, so the read ends with OKAY and the previous read's data. The same holds in the cycle that starts the access. Where the acknowledge has just arrived, ``rst_n`` also clears the request and the acknowledge synchronizer while ``prdata`` loads from the link, so ``prdata`` can mix old and new bits.
     - moderate
     - The APB state reads a ``pclk``-timed copy of the core-ready reset, one flip-flop as in R2, and takes the link's idle and done flags through registers, so every state bit, ``pready``, ``pslverr`` and ``prdata`` see the fall at the same edge. The access then ends with ``pready`` and ``pslverr`` high at the second ``pclk`` edge after the fall, or the third where the copy misses it. The asynchronous clear stays on the link alone (the request and the acknowledge synchronizer), so a write waiting on the core is lost with the core's state. An access whose done flag was registered before the fall completes normally. Its read data hold through the core reset, because the handshake's Done and Idle states differ in one bit and the reset cannot pass through a state that loads them. The registered done flag adds one wait state to every core-side access.
     - ``test=rst_core`` (``rst_n`` 1 ns before the edge that ends the setup phase and cycles 1 and 2 of a write, cycle 4 of a read waiting on the core, and the cycle with ``pready`` high of a read and of a write, each ending with ``pslverr`` and ``pready`` by the second edge or completing normally with the right data, no write landed after the reset, later accesses and traffic bit-exact). A zero-delay run cannot show the race, which rests on the structure.
