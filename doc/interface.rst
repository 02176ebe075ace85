Proxima-SIC interface description
=================================

``sic_top`` takes the two transmit references and the two received streams
of a 2x2 modem on one bus each, returns the cleaned received streams, and
takes the demodulator's error back on a fourth bus. All four buses run on
``clk`` with one sample per polarization every 8 clocks. Configuration,
status, coefficient read-back and the residual capture are reached over an
APB3 slave on ``pclk``, which is asynchronous to ``clk``.

Clock numbers follow the specification (section Notation). Clock ``c`` of
frame ``n`` is the ``clk`` edge ``8n + c``, and clock 1 of frame ``n`` is the
edge at which ``rx_in_valid`` of received sample ``n`` is sampled.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - north, above the west band
     - core clock, 134.4 MHz
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - north, above the west band
     - core reset, active low
   * - ``pclk``
     - 1
     - in
     -
     - north, above the west band
     - APB clock, 50 MHz
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - north, above the west band
     - APB reset, active low
   * - ``tx_ref_data``
     - 40
     - in
     - ``clk``
     - west
     - transmit reference, 10-bit I and Q per polarization
   * - ``tx_ref_valid``
     - 1
     - in
     - ``clk``
     - west
     - one-clock pulse per TX sample
   * - ``rx_in_data``
     - 48
     - in
     - ``clk``
     - west
     - received sample, 12-bit I and Q per polarization
   * - ``rx_in_valid``
     - 1
     - in
     - ``clk``
     - west
     - one-clock pulse per received sample
   * - ``rx_out_data``
     - 48
     - out
     - ``clk``
     - east
     - cleaned output sample, 12-bit I and Q per polarization
   * - ``rx_out_valid``
     - 1
     - out
     - ``clk``
     - east
     - one-clock pulse per output sample
   * - ``err_data``
     - 40
     - in
     - ``clk``
     - east
     - demodulator error, 10-bit I and Q per polarization
   * - ``err_valid``
     - 1
     - in
     - ``clk``
     - east
     - one-clock pulse per error
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - north
     - APB3 control
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - north
     - byte address, ``paddr[1:0]`` ignored
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - north
     - write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - north
     - read data
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - north
     - ends the access phase
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - north
     - error response, valid with ``pready``
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - 1
     - in
     - static
     - north
     - opens the clock gates' test enables and bypasses the reset synchronizers, 0 in functional operation
   * - ``scan_in``
     - 20
     - in
     - ``clk``, bit 19 ``pclk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - 20
     - out
     - ``clk``, bit 19 ``pclk``
     - north
     - scan chain outputs, low until the chains are stitched

The sample buses pack both polarizations with H in the low half. The error
is ``e = rx_out - decision`` in the phase reference of ``rx_out``, saturated to
10 bits by the demodulator. All fields are two's complement.

.. list-table::
   :header-rows: 1

   * - field
     - ``tx_ref_data``, ``err_data``
     - ``rx_in_data``, ``rx_out_data``
   * - H.I
     - 9:0
     - 11:0
   * - H.Q
     - 19:10
     - 23:12
   * - V.I
     - 29:20
     - 35:24
   * - V.Q
     - 39:30
     - 47:36

Scan chains 0 to 15 run through the partitions, four each in the order HH,
HV, VH, VV. Chains 16 to 18 are the top's chains on ``clk`` and chain 19 is
its chain on ``pclk``. In shift both clocks run at 20 ns with ``scan_en`` and
``test_mode`` at 1.

External delays at the slow corner:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``tx_ref_*``, ``rx_in_*``
     - input delay 3.35 ns of 7.44 ns
   * - ``err_*``
     - input delay 4.84 ns of 7.44 ns
   * - ``rx_out_*``
     - output delay 4.84 ns of 7.44 ns
   * - APB inputs and outputs
     - 10 ns of 20 ns
   * - ``scan_in``, ``scan_out`` (shift only)
     - 8 ns of 20 ns

Sample streams
--------------

Each valid is high for one clock, and its data is sampled at the same edge.
A stream carries one sample every 8 clocks. The three input streams keep a
fixed but unknown phase to one another, and any of the 8 phases of TX
against RX and of the error against ``rx_out`` is served.

The first ``rx_in_valid`` accepted after reset starts frame 0. From then on
the frame runs freely with a period of 8 clocks, and received sample ``n`` is
sampled at clock 1 of frame ``n``. No ``rx_out_valid`` is given before frame 0.

A TX sample whose ``tx_ref_valid`` is sampled at clock ``a`` (1 to 8) of frame
``n - 1`` becomes reference sample ``x[n]``. The reference is zero until the
first TX sample after reset. The up to 7 clocks that this adds to the echo
path are covered by the bulk delay ``D``.

The output of frame ``n`` is loaded into the ``rx_out`` register at clock 12,
and ``rx_out_valid`` is high in the cycle after, so the demodulator samples
both at clock 13. At alignment offset 0 the latency is 12 clocks, from the
edge that samples ``rx_in_valid`` to the edge that samples ``rx_out_valid``.
With an alignment offset of ``A`` samples, frame ``n`` carries received sample
``n - A``. The output arithmetic is given in the specification (sections
Canceller arithmetic and XPIC).

Error return
~~~~~~~~~~~~

The demodulator returns the error of output sample ``n`` after ``ERR_DELAY``
samples (0 to 15) at phase ``j`` (1 to 8). The same value must be written to
the top's ``ERR_DELAY`` and to ``ERR_DELAY`` in each of the four partitions.
Because each clock belongs to one output sample, the design pairs every error
with its sample from the clock at which ``err_valid`` is sampled.

.. list-table::
   :header-rows: 1

   * - phase j
     - ``err_valid`` sampled at clock of frame n
     - clocks after ``rx_out_valid`` is sampled
     - error offset E in the partitions
   * - 1
     - 13 + 8*ERR_DELAY
     - 8*ERR_DELAY
     - ERR_DELAY
   * - 2
     - 14 + 8*ERR_DELAY
     - 8*ERR_DELAY + 1
     - ERR_DELAY
   * - 3
     - 15 + 8*ERR_DELAY
     - 8*ERR_DELAY + 2
     - ERR_DELAY
   * - 4
     - 16 + 8*ERR_DELAY
     - 8*ERR_DELAY + 3
     - ERR_DELAY
   * - 5
     - 17 + 8*ERR_DELAY
     - 8*ERR_DELAY + 4
     - ERR_DELAY + 1
   * - 6
     - 18 + 8*ERR_DELAY
     - 8*ERR_DELAY + 5
     - ERR_DELAY + 1
   * - 7
     - 19 + 8*ERR_DELAY
     - 8*ERR_DELAY + 6
     - ERR_DELAY + 1
   * - 8
     - 20 + 8*ERR_DELAY
     - 8*ERR_DELAY + 7
     - ERR_DELAY + 1

Counting the edge that samples ``err_valid`` as clock 1, each partition writes
its first updated coefficient at clock 7 and the remaining ``TAPS/4 - 1`` of
the group in the clocks after. The XPIC writes ``w_HH``, ``w_VH``, ``w_HV``
and ``w_VV`` of one tap index at clocks 6 to 9. The bound of 8 clocks counts
the first updated coefficient, so it is met with clock 7 in every partition
and clock 6 in the XPIC.

A partition makes an update only when ``ADAPT`` is set, the regressor bank
is valid (frame ``f >= D + E + TAPS - 1`` after reset), and the error's ``E``
equals the ``E`` that the bank was read with. An error that fails only the
last condition sets ``ERR_PHASE`` and changes nothing. The XPIC updates on
every accepted error while ``XPIC_ADAPT`` is set. ``ADAPT``, ``STEP``,
``XPIC_ADAPT`` and ``XPIC_STEP`` are sampled once per error, and so is
``LEAK`` once the leak ECO is in, so one update never mixes two settings. Which taps an error updates is given in the specification
(sections Update and XPIC).

Errors sampled before frame 0 are ignored by the partitions and the XPIC.

Stream errors
~~~~~~~~~~~~~

A valid that does not come 8 clocks after the previous valid of the same
stream, or that is missing 8 clocks after it, sets the stream's sticky bit
in the top's ``STATUS`` (``RX_STREAM``, ``TX_STREAM``, ``ERR_STREAM``). The
first valid of a stream after reset is never a stream error.

* A missing ``rx_in_valid`` leaves the frame running. The RX pin register
  keeps the last captured sample, and that sample is processed again in the
  frame that has no new one, so ``rx_out_valid`` still comes once a frame.
* An ``rx_in_valid`` off the frame's slot restarts the frame, and that valid
  is sampled at clock 1 of the new frame. The frame count carries on, so the
  new frame is numbered one above the frame it cuts short. The partitions see
  ``ref_valid`` break its spacing, set ``REF_STREAM`` and restart their own
  frames in step with the top. ``EST_SLOT`` can be set as well. The samples
  in flight at the restart are cut short, so ``rx_out_data`` of the outputs
  that use them and the updates made with their errors are not defined. An error sampled from two clocks before the restarting ``rx_in_valid`` to one clock after it makes updates that are not defined and can set ``ERR_PHASE``.
* A TX valid off its phase is taken as it comes, because the TX pin register
  loads on every ``tx_ref_valid``. At a change of TX phase one TX sample can
  be used for two frames or skipped, and a missing TX sample leaves the last
  one in use.
* A missing ``err_valid`` means no update for that sample. The XPIC tap
  index ``g`` does not advance.
* An ``err_valid`` sampled fewer than 8 clocks after the previous accepted one
  is dropped before it reaches the partitions and the XPIC, because the
  update of the previous error still holds the update multipliers.
* After a change of error phase or of ``ERR_DELAY`` the XPIC pairs the next
  error correctly. A partition drops the errors whose bank was read before
  the first error of the new setting had loaded, which is one error when
  that error's partition cycle ``q_e`` is 0 or 1 (phases 5 and 6) and two
  errors otherwise. While ``ADAPT`` is set and the bank is valid, each of
  them sets ``ERR_PHASE``. No error is dropped when ``E`` does not change.

APB
---

The slave is APB3 with 32-bit data and a 12-bit byte address. ``ID`` is
answered from the ``pclk`` domain with no wait state once the APB domain is
out of reset. Every other address is core-side. Its access goes through
``sic_cfg_bridge`` to the ``clk`` domain and back, so ``pready`` stays low
for a variable number of cycles, at most 16 ``pclk`` cycles from the setup
phase, or 20 for an access whose setup phase comes within seven ``pclk``
cycles after ``presetn`` rises, which first waits for a handshake that
``presetn`` abandoned to end. A write has taken effect in the core when its
access completes. No read has a side effect.

``pslverr`` is set only for a core-side access while the core is in reset
(see Resets). Unlisted addresses read zero and ignore writes without an
error.

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0x000 to 0x3FF
     - top registers
   * - 0x400 to 0x4FF
     - partition HH window
   * - 0x500 to 0x5FF
     - partition HV window
   * - 0x600 to 0x6FF
     - partition VH window
   * - 0x700 to 0x7FF
     - partition VV window
   * - 0x800 to 0xBFF
     - capture memory H, word ``i`` at 0x800 + 4i
   * - 0xC00 to 0xFFF
     - capture memory V, word ``i`` at 0xC00 + 4i

Top registers
~~~~~~~~~~~~~

Unused bits read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x53494301
     - identification, ``pclk`` domain
   * - 0x004
     - CTRL
     - 0 XPIC_ADAPT
     - RW
     - 0
     - XPIC update enable
   * -
     -
     - 1 XPIC_CLEAR
     - W, reads 0
     - 0
     - writing 1 sets the XPIC to the identity
   * -
     -
     - 2 CAPTURE
     - W1 starts, reads busy
     - 0
     - writing 1 arms the capture, reads 1 until it is done
   * - 0x008
     - ALIGN_H
     - 7:0
     - RW
     - 0
     - alignment offset of RX H in samples
   * - 0x00C
     - ALIGN_V
     - 7:0
     - RW
     - 0
     - alignment offset of RX V in samples
   * - 0x010
     - ERR_DELAY
     - 3:0
     - RW
     - 0
     - demodulator delay in samples, for the XPIC
   * - 0x014
     - XPIC_STEP
     - 3:0
     - RW
     - 0
     - XPIC update step shift
   * - 0x018
     - STATUS
     - 0 RX_STREAM
     - RW1C
     - 0
     - RX stream error
   * -
     -
     - 1 TX_STREAM
     - RW1C
     - 0
     - TX stream error
   * -
     -
     - 2 ERR_STREAM
     - RW1C
     - 0
     - error stream error
   * -
     -
     - 3 EST_SLOT
     - RW1C
     - 0
     - a partition's ``est_valid`` came off its slot
   * -
     -
     - 4 CAPTURE_DONE
     - RW1C
     - 0
     - 256 samples captured
   * - 0x100 + 8(4p + j) + 4c
     - XPIC_TAP
     - 15:0
     - RO
     - identity
     - path ``p`` (0 HH, 1 HV, 2 VH, 3 VV), tap ``j`` (0 to 3), part ``c`` (0 I, 1 Q)

The identity is ``w_HH[0].I = w_VV[0].I = 16384`` (reads 0x00004000 at 0x100
and 0x160) with every other tap part zero. ``XPIC_TAP`` reads are
sign-extended from 16 bits. A write of 0 to ``CAPTURE`` does nothing.

Partition registers
~~~~~~~~~~~~~~~~~~~

Each partition window holds the 64 word addresses of that partition's
configuration port, ``cfg_addr = paddr[7:2]``. Every write in the window is
forwarded with ``cfg_wdata = pwdata[15:0]``, spare and read-only addresses
included, and a read returns ``cfg_rdata[23:0]`` sign-extended to 32 bits.
Unused bits read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - 0 ADAPT
     - RW
     - 0
     - update enable
   * -
     -
     - 1 CLEAR
     - W, reads 0
     - 0
     - writing 1 zeroes every coefficient
   * - 0x04
     - DELAY
     - 7:0
     - RW
     - 2
     - bulk delay ``D`` in samples
   * - 0x08
     - ERR_DELAY
     - 3:0
     - RW
     - 0
     - demodulator delay in samples
   * - 0x0C
     - STEP
     - 3:0
     - RW
     - 0
     - update step shift
   * - 0x10
     - STATUS
     - 0 DELAY_CLAMPED
     - RW1C
     - 0
     - ``DELAY`` differs from the effective ``D``
   * -
     -
     - 1 REF_STREAM
     - RW1C
     - 0
     - ``ref_valid`` broke its 8-clock spacing
   * -
     -
     - 2 ERR_PHASE
     - RW1C
     - 0
     - an error met a bank read with another ``E``
   * - 0x14
     - TAPS
     - 4:0
     - RO
     - ``TAPS``
     - filter length
   * - 0x18
     - LEAK
     - 4:0
     - RW
     - 0
     - leak shift of the coefficient update, 0 off (added by ECO)
   * - 0x1C to 0x3C
     - spare
     - none
     - reads 0, writes ignored
     - 0
     - nine addresses kept for later control
   * - 0x40 + 8k
     - COEF_I
     - 23:0
     - RO
     - 0
     - tap ``k``, in phase
   * - 0x44 + 8k
     - COEF_Q
     - 23:0
     - RO
     - 0
     - tap ``k``, quadrature

Offsets are byte offsets in the window (word address times 4). Coefficient
offsets of taps at or above ``TAPS`` read zero.

``LEAK`` comes with the coefficient-leak ECO, and the frozen design reads
0x18 as a spare. With ``LEAK = s`` from 1 to 23, each tap that an update
writes becomes ``sat24(c - rnd(c, s) + step)``, so it decays by about
``2**-s`` of itself per update. ``LEAK`` 0 turns the leak off, and 24 to 31
read back as written but change nothing, since the rounded term of a 24-bit
tap is then zero. No tap decays while ``ADAPT`` is clear. ``LEAK`` is reset
by ``rst_n`` and kept through ``presetn``. The arithmetic and its rounding
are given in the specification (section Coefficient leak).

The effective bulk delay is ``D = min(max(DELAY, 2), 255 - 16 - (TAPS - 1))``,
which is 224 at ``TAPS = 16`` (specification, section Bulk delay).
``DELAY_CLAMPED`` is set in every clock in which ``DELAY`` is outside that
range, so clearing it while ``DELAY`` is still out of range leaves it set.

Capture memories
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.CAPTURE`` arms the capture. Starting with the first
cleaned sample formed after the write has taken effect, 256 consecutive
samples of ``y.H`` and ``y.V`` are written to words 0 to 255 of the two
memories, and then ``CAPTURE_DONE`` is set. Arming clears ``CAPTURE_DONE``. A
write of 1 to ``CAPTURE`` while a capture runs is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - 31:24
     - zero
   * - 23:12
     - ``y.Q``
   * - 11:0
     - ``y.I``

The memories are read-only from APB, and writes to them are ignored. Words
that no capture has written since power-up read undefined values, because
the SRAMs are not cleared by either reset.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``rst_n`` low
     - Every core register, status bit and coefficient goes to its reset value, the XPIC to the identity, and the frame stops. No input sample is accepted and ``rx_out_valid`` is low. A capture in progress is abandoned, and the capture memories keep their contents. A core-side APB access in its access phase ends with ``pready`` and ``pslverr`` high, set at the second ``pclk`` edge after the fall (the third where ``rst_n`` falls too close to an edge to count), unless the APB side took its acknowledge before the fall, and then it completes with the answer it has, while ``ID`` reads normally. A write that is waiting on the core is lost with the rest of the core's state and never lands after the reset.
   * - ``rst_n`` rises
     - The core leaves reset at the third ``clk`` edge after ``rst_n`` rises. Valids sampled at the first three edges are ignored, and the fourth edge is the first that accepts one. Frame 0 starts at the first ``rx_in_valid`` accepted. The APB side takes the core as out of reset from the third ``pclk`` edge after ``rst_n`` rises. A core-side access whose setup phase is sampled at or before that edge ends with ``pslverr``, and a later one completes normally: its request reaches the core no earlier than the sixth ``pclk`` edge, 100 ns after ``rst_n`` rises, and the core is out of reset three ``clk`` periods after it (22.32 ns), or one period later where ``rst_n`` rises too close to an edge to count.
   * - ``presetn`` low
     - The APB domain is reset and ``pready`` is low. The core keeps its configuration and status and runs on bit-exact. An access in flight is abandoned, so a write lands either with the data that was presented or not at all, and a read returns nothing. It lands, if at all, before any later access takes effect.
   * - ``presetn`` rises
     - The APB domain leaves reset at the third ``pclk`` edge. An access that starts in the first cycles is held with ``pready`` low until the fourth ``pclk`` edge, which then counts as its setup phase, and it completes as one that starts there. An acknowledge from the core that belongs to an abandoned access is never taken as the end of a new one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write to ``DELAY``, ``ERR_DELAY``, ``STEP``, ``LEAK``, ``ALIGN_H``, ``ALIGN_V``, ``XPIC_STEP`` or an adapt bit, against the sample streams
     - Order free, and the frame in which the new value first acts is not defined. Each value is sampled at one point per frame or per error, so a single SRAM read, alignment read or update uses one value. After a change of ``DELAY`` the filter window holds samples read at both delays for ``TAPS`` frames, so ``DELAY`` is changed with ``ADAPT`` clear to avoid updates with the errors of those frames.
   * - the top's and the partitions' ``ERR_DELAY`` written one after the other
     - Until all five hold the same value, the XPIC and the partitions pair errors with different samples. Firmware clears ``ADAPT`` and ``XPIC_ADAPT`` before the change to avoid updates on wrong regressors.
   * - a coefficient read-back against an update
     - A read returns one component as it stood before the clock at which ``cfg_rdata`` loads. The I and Q of one tap (or of one XPIC tap) can come from different updates while adaptation runs. Clear ``ADAPT`` or ``XPIC_ADAPT`` first to read a consistent tap.
   * - ``CLEAR`` against an update write in the same clock
     - ``CLEAR`` wins. Taps of the same update that are written in later clocks get one step added to zero, so a clear that must leave all taps at zero is written with ``ADAPT`` clear.
   * - ``CLEAR`` against the filter
     - The estimate being summed in that frame can use some old and some cleared coefficients.
   * - ``XPIC_CLEAR`` against an XPIC update write in the same clock
     - ``XPIC_CLEAR`` wins. Writes of the same update in later clocks add one step to the identity values. The tap index ``g`` is not reset.
   * - a write of 1 to a status bit in the clock in which its event sets it
     - The set wins and the bit stays 1.
   * - capture writes against APB reads of a capture memory
     - They use separate SRAM cycles, so both proceed. A read returns the word stored at the time of its SRAM cycle, from the running capture if that word has been written, otherwise from the previous one.
   * - the alignment read at offset 0 against the write of the same frame
     - The read returns the word written one clock before.
   * - two errors fewer than 8 clocks apart
     - The later one is dropped and ``ERR_STREAM`` is set.
   * - ``presetn`` or ``rst_n`` in the middle of an APB handshake
     - As given under Resets. A one-sided reset never produces a write with data other than that presented.

Partition ports
---------------

``sic_path`` is placed four times. Every signal pin is on its west edge in
R0, and every port is registered at the partition boundary.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset, already synchronized by the top
   * - ``ref_data``
     - 20
     - in
     - reference ``{Q, I}``, 10 bits each
   * - ``ref_valid``
     - 1
     - in
     - sampled at clock 2 of every top frame
   * - ``err_data``
     - 20
     - in
     - error ``{Q, I}``, 10 bits each
   * - ``err_valid``
     - 1
     - in
     - sampled at clock 3 of the error (clock 1 at the top pin)
   * - ``cfg_wr``, ``cfg_rd``
     - 1 each
     - in
     - one-clock strobes, never high together
   * - ``cfg_addr``
     - 6
     - in
     - word address, ``paddr[7:2]``
   * - ``cfg_wdata``
     - 16
     - in
     - write data, ``pwdata[15:0]``
   * - ``cfg_rdata``
     - 24
     - out
     - read data, held until the next read
   * - ``est_data``
     - 32
     - out
     - estimate ``{Q, I}``, 16 bits each
   * - ``est_valid``
     - 1
     - out
     - high in the cycle after clock 0 of every top frame from frame 2 on
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - scan chains, outputs low until stitched

A configuration write is applied one clock after the port register loads,
and a read loads ``cfg_rdata`` one clock after. The estimate of partition
frame ``f`` loads at clock 0 of top frame ``f + 2`` and is held until clock 8,
and the combiners read it at clocks 5 and 7. Instances, references, errors
and chain numbers are listed in the specification (section Top ``sic_top``).

Partition hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~

The partition is handed to the top as views that the flow writes from its
routed database (``make path-final path-abstract``, in
``build/flow/sic_path``):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - abstract
     - ``abstract/sic_path.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: signal pins on Metal3
       along the west edge, supply pins on TopMetal1, Metal1 to TopMetal1
       obstructed over the whole routed area
   * - timing, slow, typical and fast
     - ``abstract/sic_path_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner in each session, with propagated
       clocks and the flow's extracted parasitics, from the partition's SDC
       without a driving cell; the clock-tree-path arcs give the
       partition's insertion delay (1.10 to 1.26 ns at the slow corner,
       0.52 to 0.59 ns at the fast)
   * - layout
     - ``results/6_final.gds``
     - the flow's GDS, with the SRAM and the cells merged in
   * - netlist
     - ``results/6_final.v``
     - the routed netlist, scan stitched
   * - constraints
     - ``constraints/sic_path_func.sdc``, ``sic_path_shift.sdc``
     - the partition's sign-off SDC by mode, with the port budgets of the
       specification (section Port budgets)

The top's tree builder reads the insertion delay from the timing views, and
the top's sign-off reads the same views. Flat timing of both levels
(``make flat-timing``) compares each port budget with the arrival that the
routed top gives.

The views for the level above, with SPEF at each corner and the SDC by
mode, are written by ``make handoff`` (Integration notes, Hand-off files).
