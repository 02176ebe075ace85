Proxima-SIC specification
=========================

Proxima-SIC cancels the transmitter's own echo and the cross-polar leakage in a
2x2 same-frequency microwave backhaul modem. Each received polarization (H, V)
carries leakage from both transmit polarizations, so the canceller models four
leakage paths. Path XY is the leakage from transmit polarization X into
received polarization Y: HH and VV are the copolar echoes, HV and VH the
crosspolar ones. Each path is one instance of the hardened partition
``sic_path``. The top level ``sic_top`` subtracts the four estimates from the
received streams, runs a 2x2 adaptive cross-polar interference canceller
(XPIC) on the cleaned streams, and holds the APB register block, the
received-stream alignment and the residual capture.

The design is built in IHP SG13G2. The core clock ``clk`` runs at 134.4 MHz
(7.44 ns), eight times the sample rate of 16.8 Msps, and every datapath is
time-multiplexed over the 8 clocks of a sample. The sample rate is an enable,
never a divided clock. The APB clock ``pclk`` runs at 50 MHz and is
asynchronous to ``clk``.

This document is the specification: the sample frame, every unit, the
arithmetic, the latency budgets, the SRAM schedule, the register map, the
resets and the derivation of the main sizes. What is seen at the ports and
registers is given once more, for verification, in the interface
description.

Notation
--------

* All samples are complex and two's complement. ``x.I`` and ``x.Q`` are the
  real and imaginary parts.
* ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic shift for
  ``s >= 1``, and ``v`` for ``s = 0`` (round half up).
* ``satN(v)`` clamps ``v`` to ``[-2**(N-1), 2**(N-1)-1]``.
* ``conj(x)`` is ``x.I - j x.Q``. The products used are
  ``(a * b).I = a.I b.I - a.Q b.Q`` and ``(a * b).Q = a.I b.Q + a.Q b.I``.
* Clock ``c`` of frame ``n`` is the rising edge ``8n + c`` of ``clk``, counted
  so that clock 1 of frame ``n`` is the edge at which the pin register captures
  ``rx_in_valid`` of received sample ``n``. A register "loads at clock c";
  a value "read at clock c" is the one present just before that edge, so a
  write at clock ``c`` is seen by reads at clock ``c + 1`` and later.

Sample frame
------------

The top keeps one sample frame, an 8-clock slot counter aligned to
``rx_in_valid``. The first ``rx_in_valid`` accepted after reset starts frame
0. From then on the frame free-runs with a period of 8 clocks. A valid of any
of the three input streams that does not come exactly 8 clocks after the
previous valid of the same stream, or that is missing 8 clocks after it, is a
stream error and sets that stream's sticky status bit. An ``rx_in_valid``
off the frame's slot also restarts the frame: that valid becomes clock 1 of a
new frame. A restart changes only the frame's phase. The frame count carries
on in the top and in the partitions, so addresses, fill counters and update
groups continue. The data of the samples in flight at the restart is not
defined, but their number is: the ``rx_out`` register loads at clock 4 of the
new frame when a cleaned sample was registered at clock 7 since the last
output, so a restart before clock 7 of a frame drops that frame's output. A restart edge at clock 4 or 7 still acts as that clock of the frame it cuts short. A missing ``rx_in_valid`` leaves the frame running:
the pin register keeps the last captured sample, which is processed again,
and ``rx_out_valid`` still comes.

An ``err_valid`` sampled fewer than 8 clocks after the previous accepted one
sets ``ERR_STREAM`` and is dropped at the error pin register, before the XPIC
and the partitions, so it neither updates nor advances ``g``. Errors sampled
before frame 0 are ignored.

The TX reference keeps its own phase at the west pins. Its pin register loads
on every ``tx_ref_valid``. At clock 1 of every frame the retiming register
loads the TX pin register, so reference sample ``x[n]`` is the latest TX
sample captured at clock 0 of frame ``n`` or earlier (zero if none was
captured since reset). The retiming register drives ``ref_data`` and
``ref_valid`` of all four partitions in the same clock. This costs up to 7
clocks of reference delay, which the bulk delay D absorbs.

The error keeps its own phase, because retiming it would spend up to 7 of the
8 clocks of its bound. The partitions and the XPIC note the clock at which
``err_valid`` lands and, with the demodulator delay register, pair the error
with the regressors of the sample that it belongs to (see
`Error pairing`_).

Signals and sample ``x[m]``, ``rx[m]`` and ``y[m]`` with ``m < 0`` (before the
first frame after reset) are zero. This is what the fill counters and the
reset values of the history registers give.

Canceller arithmetic
--------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - reference ``x``, per polarization
     - 10-bit I and Q
   * - received ``rx``, cleaned ``y``, output ``rx_out``
     - 12-bit I and Q
   * - error ``e``, per polarization
     - 10-bit I and Q, in ``rx_out`` LSBs
   * - partition coefficient ``c[k]``
     - 24-bit I and Q, 20 fraction bits (range -8 to 8)
   * - partition estimate ``est``
     - 16-bit I and Q, in ``rx`` LSBs
   * - XPIC coefficient ``w[j]``
     - 16-bit I and Q, 14 fraction bits (range -2 to 2)

The error is defined as ``e = rx_out - decision``, in the phase reference of
``rx_out``, saturated to 10 bits by the demodulator. With this sign the
canceller adds its step and the XPIC subtracts its step.

Partition (path XY), with ``x`` the reference of polarization X and ``e`` the
error of polarization Y:

* estimate for received sample ``n``:
  ``est[n] = sat16(rnd(sum_k c[k] * x[n - D - k], 20))`` for
  ``k = 0 .. TAPS-1``, I and Q rounded separately
* update of tap ``k`` with the error of sample ``n``:
  ``c[k] = sat24(c[k] + rnd(e[n] * conj(x[n - D - k]), STEP))``

Combiners (clock numbers in `Latency budgets`_):

* ``t.H = rx_aligned.H - est_HH``, ``y.H = sat12(t.H - est_VH)``
* ``t.V = rx_aligned.V - est_HV``, ``y.V = sat12(t.V - est_VV)``

The intermediate ``t`` is exact (17 bits). It is formed in the west band and
crosses to the east band's station unchanged. The east estimate lands on a
register beside the station, which loads in every clock, and ``y`` at clock 7
subtracts the copy taken at clock 6. The estimate register is held from
clock 0 to clock 8 and no other unit reads the east estimate, so the copy
equals the estimate at clock 7.

XPIC, for output polarization Y and the other polarization X, taps
``j = 0 .. 3``:

* output: ``rx_out.Y[n] = sat12(rnd(sum_j (w_YY[j] * y.Y[n-j] + w_XY[j] * y.X[n-j]), 14))``
* update with the error of sample ``n``, for one tap index ``g`` of every
  path ZY: ``w_ZY[g] = sat16(w_ZY[g] - rnd(e.Y[n] * conj(y.Z[n-g]), XPIC_STEP))``

After reset and after ``XPIC_CLEAR`` the XPIC is the identity:
``w_HH[0] = w_VV[0] = 16384`` and every other tap is zero. The canceller's
coefficients reset and clear to zero.

Partition ``sic_path``
----------------------

One partition cancels one leakage path. Its parameter ``TAPS`` (12 to 24 in
steps of 4) sets the filter length. ``Q = TAPS/4`` taps are updated per
sample, so every tap is refreshed every 4 samples, and ``M = ceil(TAPS/8)``
complex multiply-accumulates compute the filter over the 8 clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sic_path_seq``
     - partition frame counter, SRAM access schedule, write pointer, fill count, bank and group selection
   * - ``sic_path_history``
     - history SRAM behind ``sic_sram_256x32``, read-data register at the SRAM pins, masking of unwritten words
   * - ``sic_path_window``
     - filter window, a ``TAPS``-entry register line that shifts once per sample (clock gated)
   * - ``sic_path_fir``
     - ``M`` complex multiply-accumulates with registered products, rounding, estimate register
   * - ``sic_path_lms``
     - regressor banks, error register, one complex update multiplier, step rounding
   * - ``sic_path_coef``
     - coefficient bank, one clock gate per update group, saturating add
   * - ``sic_path_cfg``
     - configuration registers and read-back behind the configuration port

Every partition port is registered at the partition boundary, so each budget
is a pin-to-register or register-to-pin path.

Partition frame
~~~~~~~~~~~~~~~

The partition captures ``ref_valid`` at clock 2 of top frame ``f`` and starts
partition frame ``f``. Cycle ``q`` (0 to 7) of partition frame ``f`` is the
cycle between clock ``2 + q`` and clock ``3 + q`` of top frame ``f``, so a
register that "loads at the end of cycle q" loads at clock ``3 + q``. The
partition counts frames from the first ``ref_valid`` after reset (frame 0).
A ``ref_valid`` that does not come exactly 8 clocks after the previous one
sets ``REF_STREAM`` and restarts the partition frame.

History SRAM schedule
~~~~~~~~~~~~~~~~~~~~~

The history SRAM holds one complex reference sample a word (``{Q, I}`` in bits
19:0). The word of frame ``f`` is written at address ``f mod 256``. A read "at
offset o" in frame ``f`` reads address ``(f - o) mod 256`` and returns
``x[f - o]``. A read of a word not yet written since reset
(``f - o < 0``) returns zero, which is what a fill counter saturating at 256
gives.

.. list-table::
   :header-rows: 1

   * - cycle of partition frame f
     - access
   * - 0
     - write ``x[f]``
   * - 1
     - filter read at offset ``D - 2``
   * - 2 to 1 + Q
     - regressor reads at offsets ``D + E + g*Q + i``, ``i = 0 .. Q-1``
   * - remaining
     - idle

Here ``D`` is the effective bulk delay, ``g = f mod 4`` the update group and
``E`` the error offset of the bank (see `Error pairing`_). ``D`` and ``g``
are sampled at the end of cycle 0 and used by every read of the frame. That is at most 8 accesses in 8 clocks, which is what limits
``TAPS`` to 24. Read data goes straight into a register at the SRAM pins
(loaded at the end of the cycle after the read), because the SRAM's
clock-to-output of about 5.2 ns at the slow corner leaves under 1.7 ns of the
period.

Bulk delay
~~~~~~~~~~

The register ``DELAY`` sets ``D`` in samples. The effective value is
``D = min(max(DELAY, 2), D_max)`` with
``D_max = 255 - E_max - (TAPS - 1)`` and ``E_max = 16``, the deepest error
offset (``ERR_DELAY = 15`` at the latest error phase). ``D_max`` is 228 at
``TAPS = 12``. Whenever ``DELAY`` differs from the effective value, the sticky
status bit ``DELAY_CLAMPED`` is set. The lower bound of 2 is the partition's
own latency in samples (see `Filter`_), so every offset read stays between 0
and 255.

Filter
~~~~~~

At the end of cycle 3 the filter window shifts by one entry and takes the
filter read into entry 0, so in frame ``f`` entry ``k`` holds
``x[f - (D - 2) - k]``. In cycles ``4 + i`` (``i = 0, 1, ...``) the
multiply-accumulates form the products of taps ``M*i`` to ``M*i + M - 1``
(taps beyond ``TAPS - 1`` are absent), with each coefficient as read at the
end of that cycle, and register them before the adder. The sum, rounded and
saturated, loads the estimate register at the end of cycle 13 of frame ``f``,
which is clock 0 of top frame ``f + 2``, and ``est_valid`` is high for the
cycle after. The estimate of frame ``f`` therefore serves received sample
``f + 2`` and ``est[n]`` uses ``x[n - D - k]`` as in
`Canceller arithmetic`_. It is held until clock 8 of frame ``f + 2``, so
the combiners read it at clocks 5 and 7.

Update
~~~~~~

In the frame in which they are read, the ``Q`` regressors of the group load
one of two regressor banks (``f mod 2``), entry ``i`` at the end of cycle
``4 + i``. Each bank also records the group ``g``, the error offset ``E`` it
was read with, and whether it is valid. A bank is valid when
``f >= D + E + TAPS - 1``, so no update starts before the deepest regressor
of every group has been written since reset.

The error register of the partition loads at clock 3 of the error (see
`Latency budgets`_), at the end of cycle ``q_e`` of partition frame ``F``.
The error uses the bank read in frame ``F - 1``. The update is made only when
``ADAPT`` is set, that bank is valid, and the error offset of the error (from
its own ``q_e``) equals the bank's ``E``. An error that fails only the last
condition sets the sticky status bit ``ERR_PHASE``. ``ADAPT`` and ``STEP`` are
sampled when the error register loads.

The update then runs through the group one tap a clock. For entry ``i`` of the
bank (tap ``k = g*Q + i``), with the error register loaded at clock 3:

.. list-table::
   :header-rows: 1

   * - clock
     - step
   * - 4 + i
     - product ``e * conj(x_d)`` (four real products registered)
   * - 5 + i
     - sum of the products
   * - 6 + i
     - rounding shift by ``STEP``
   * - 7 + i
     - ``c[k] = sat24(c[k] + step)`` written

The first coefficient is written at clock 7, one clock inside the 8-clock
bound. The add reads ``c[k]`` just before its write. ``CLEAR`` zeroes every
coefficient at the clock at which its write is applied, and wins over an
update write at the same clock. The later taps of an update that is running
then add their step to zero.

Coefficient leak
~~~~~~~~~~~~~~~~

The leak is an ECO on the signed-off partition. Each tap that an update
writes first decays by a power-of-two fraction of itself, which keeps the
taps from wandering in the directions that a colored reference does not
excite. The update of tap ``k`` becomes

``c[k] = sat24(c[k] - rnd(c[k], LEAK) + step)``

with ``step`` as in `Canceller arithmetic`_ and the leak term left out when
``LEAK`` is 0. ``LEAK`` is a 5-bit register at configuration address 0x06,
one of the spare addresses of the frozen design. Its reset value 0 turns the
leak off, so a partition whose ``LEAK`` is never written is bit-exact with
the frozen design.

* Range. ``LEAK`` 1 to 23 is the shift. Values 24 to 31 are stored and read
  back, but ``rnd(c, s)`` is zero for every 24-bit tap once ``s`` reaches
  24, so they leave the taps as ``LEAK = 0`` does.
* Rounding. The term is rounded half up with ``rnd``, as the step and the
  estimate are, and not taken as a plain arithmetic shift. A shift rounds
  toward minus infinity, so it takes a negative tap all the way to zero but
  leaves a positive tap anywhere below ``2**s`` LSB, and it pulls every tap
  up by half an LSB of the term on average. With ``rnd`` the taps that no
  longer decay lie in ``[-2**(s-1), 2**(s-1) - 1]`` for both signs, and only
  ties carry a bias. It costs no more than a carry-in, because with
  ``t = c >>> (s-1)`` the term is ``(t >>> 1) + t[0]``, so
  ``c - rnd(c, s) = c + ~(t >>> 1) + !t[0]`` is one add.
* Saturation. ``c - rnd(c, s)`` lies between 0 and ``c`` for ``s >= 1``, so
  the leak alone never leaves the 24-bit range. The sum is saturated once, as
  before, and a tap at a rail stays there while its step pushes outward by
  more than the term.
* Adaptation off. The leak is part of the update write. With ``ADAPT``
  clear, or for an error that makes no update (bank not valid,
  ``ERR_PHASE``), no tap changes, so firmware can still freeze the taps to
  read them.
* New values. ``LEAK`` is sampled with ``ADAPT`` and ``STEP`` when the error
  register loads, so every tap of one update uses one value. A write applied
  after that clock acts from the next error on. ``CLEAR`` keeps its
  priority, and a tap cleared while its update runs gets ``step`` added to
  zero.

``LEAK`` is a ``clk``-domain register reset by ``rst_n`` alone, like the
other configuration registers, and ``presetn`` leaves it untouched.

The leak term depends only on the tap, so it is formed in the product clocks
and the add of the frozen design is kept as it is. The update of entry ``i``
with the error register loaded at clock 3 runs as follows, and the first
coefficient is still written at clock 7:

.. list-table::
   :header-rows: 1

   * - clock
     - step
   * - 4 + i
     - product ``e * conj(x_d)``, and ``c[k]`` read into the leak register
   * - 5 + i
     - sum of the products, and ``c[k] - rnd(c[k], LEAK)`` registered
   * - 6 + i
     - rounding shift by ``STEP``, low half of the add
   * - 7 + i
     - high half of the add, saturation, ``c[k]`` written

The tap is read three clocks before its write, where the frozen design reads
it two clocks before. That is exact because the top passes no error to the
partitions within 8 clocks of the last (see `Sample frame`_), so no tap is
written twice within 8 clocks. A ``CLEAR`` applied at any clock from the read
to the write zeroes the tap that the add uses.

The leak adds 68 flip-flops to the partition (the 48-bit tap register, the
leak shift at three stages and ``LEAK`` itself) and, in a generic Yosys
synthesis, about 1,000 cells to 25,440 (4%). These are estimates until the
physical ECO maps the patch to the kit's cells.

Error pairing
~~~~~~~~~~~~~

The ``rx_out`` register loads sample ``n`` at clock 12 of frame ``n``. The
demodulator returns the error of output sample ``n`` ``ERR_DELAY`` samples
later, at phase ``j`` (1 to 8): the error pin register captures ``err_valid``
at clock ``12 + 8*ERR_DELAY + j`` of frame ``n``. Each clock at which an
error can be captured therefore belongs to exactly one output sample.

The partition error register loads two clocks after the pin register. The
table gives the cycle ``q_e`` at which it loads and the error offset ``E``
(the sample distance between the bank's frame and the error's sample) for
every phase. It is the same for all four partitions, because every partition
registers the error in the same clock.

.. list-table::
   :header-rows: 1

   * - phase j
     - pin register at clock (of frame n, plus 8*ERR_DELAY)
     - partition error register: frame, cycle
     - E
   * - 1
     - 13
     - n + ERR_DELAY + 1, 4
     - ERR_DELAY
   * - 2
     - 14
     - n + ERR_DELAY + 1, 5
     - ERR_DELAY
   * - 3
     - 15
     - n + ERR_DELAY + 1, 6
     - ERR_DELAY
   * - 4
     - 16
     - n + ERR_DELAY + 1, 7
     - ERR_DELAY
   * - 5
     - 17
     - n + ERR_DELAY + 2, 0
     - ERR_DELAY + 1
   * - 6
     - 18
     - n + ERR_DELAY + 2, 1
     - ERR_DELAY + 1
   * - 7
     - 19
     - n + ERR_DELAY + 2, 2
     - ERR_DELAY + 1
   * - 8
     - 20
     - n + ERR_DELAY + 2, 3
     - ERR_DELAY + 1

So ``E = ERR_DELAY + 1`` when ``q_e <= 3`` and ``E = ERR_DELAY`` otherwise.

The regressors must be read before the error arrives. The phase is fixed but
unknown, so the bank of frame ``f`` is read with the ``E`` of the latest
error whose register loaded at the end of cycle 1 of frame ``f`` or earlier,
as computed when that error loaded (with ``ERR_DELAY`` as it was then). After
reset ``E`` is 1, as for ``q_e = 0`` and ``ERR_DELAY = 0``. After a change of
phase or of ``ERR_DELAY`` the errors whose banks were read before the first
error of the new setting had loaded are dropped: one error when that first
error has ``q_e`` of 0 or 1, two otherwise, and none when ``E`` does not
change. The following ones update normally. The margins of the bank are 4 cycles each
way: entry ``i`` is loaded from cycle ``5 + i`` of frame ``F - 1`` and is
overwritten at the end of cycle ``4 + i`` of frame ``F + 1``, and it is read
in cycles ``q_e + 1 + i`` of frame ``F``.

The XPIC sits next to the error pins and finds the sample of every error from
the clock at which it arrives, with no prediction, because its regressors are
held in flip-flops.

Port budgets
~~~~~~~~~~~~

Every partition port is registered at the partition boundary, so each budget
is a pin-to-register or register-to-pin path. The budgets are derived from
the top's floorplan and count from the mean clock arrival at the partition's
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the partition
     - reason
   * - ``ref_*``, ``err_*``, ``rst_n``
     - input delay 3.72 ns (50%)
     - top register, its buffers and the crossing of up to 1,760 um on Metal3 or Metal5 (about 0.3 ns)
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``
     - input delay 5.21 ns (70%)
     - the bus crosses the north and south margins unbuffered from the bridge at the north end of the west band (HH, HV) or comes from the east configuration station (VH, VV)
   * - ``est_*``, ``cfg_rdata``
     - output delay 4.46 ns (60%)
     - the combiner adders, the bridge's entry registers and the east station's read bus multiplexer follow the pins
   * - ``scan_in``
     - input delay 4.98 ns in func, 10.0 ns in shift; earliest -0.1 ns
     - the top's scan pins keep 40% of the period (2.98 ns, 8.0 ns), and 2.0 ns is left for the top's wires and buffers from them to the partition's pins
   * - ``scan_out``
     - output delay 4.98 ns in func, 10.0 ns in shift
     - as ``scan_in``, towards the top's scan pins

On the placed top (run ``top, last`` of the run table) the worst arrivals at
the partition pins were 2.58 ns on ``ref_*``, 2.38 ns on ``err_*``,
3.16 ns on ``rst_n``, 3.33 ns on ``cfg_wdata`` and 4.90 ns on ``cfg_addr``,
inside the budgets. The budgets are checked against flat timing once both
levels are routed.

The scan budgets first equalled the top's own (2.98 ns and 8.0 ns), which
left nothing for the top's wiring: flat timing of run ``top, reset
wrapper`` found scan_in up to 1.61 ns and scan_out up to 0.57 ns over them,
and an earliest scan_in 0.035 ns before the clock at the fast corner. The
partition's layout and timing views keep those first budgets (its flow
constraint restores them), which are tighter than the ones above.

Configuration port
~~~~~~~~~~~~~~~~~~

The configuration port is in the core domain. ``cfg_wr``, ``cfg_rd``,
``cfg_addr`` and ``cfg_wdata`` are registered at the partition pins. A write
is applied one clock after that register loads. A read loads ``cfg_rdata``
one clock after that register loads, and ``cfg_rdata`` holds its value until
the next read. ``cfg_addr`` is ``paddr[7:2]`` of the partition's APB window.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - 0 ADAPT, 1 CLEAR
     - RW, CLEAR writes only
     - 0
     - update enable, clear every coefficient
   * - 0x01
     - DELAY
     - 7:0
     - RW
     - 2
     - bulk delay D in samples
   * - 0x02
     - ERR_DELAY
     - 3:0
     - RW
     - 0
     - demodulator delay in samples
   * - 0x03
     - STEP
     - 3:0
     - RW
     - 0
     - update step shift
   * - 0x04
     - STATUS
     - 0 DELAY_CLAMPED, 1 REF_STREAM, 2 ERR_PHASE
     - RW1C
     - 0
     - sticky status
   * - 0x05
     - TAPS
     - 4:0
     - RO
     - TAPS
     - filter length
   * - 0x06
     - LEAK
     - 4:0
     - RW (ECO)
     - 0
     - leak shift, 0 off (see `Coefficient leak`_)
   * - 0x07 to 0x0F
     - spare
     -
     - reads zero, writes ignored
     -
     - reserved for later control
   * - 0x10 + 2k
     - COEF_I
     - 23:0
     - RO
     -
     - tap k, in phase
   * - 0x11 + 2k
     - COEF_Q
     - 23:0
     - RO
     -
     - tap k, quadrature

Coefficient addresses of taps at or above ``TAPS`` read zero. The in-phase
and quadrature parts of one tap are read by separate accesses, so they can
come from different updates while ``ADAPT`` is set. Firmware that needs a
consistent tap clears ``ADAPT`` first.

Top ``sic_top``
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``sic_apb_regs``
     - APB3 slave in the ``pclk`` domain, ID register, error response while the core is in reset
   * - ``sic_cfg_bridge``
     - request and acknowledge handshake between ``pclk`` and ``clk``, top registers, forwarding to the partitions and the capture memories
   * - ``sic_frame``
     - sample frame, stream checks, TX retiming, estimate slot check
   * - ``sic_rx_align``
     - received-stream delay alignment, one 256x32 SRAM per polarization
   * - ``sic_combiner``
     - two instances (H, V), each subtracting its copolar and crosspolar estimates in two stages
   * - ``sic_xpic``
     - 2x2 XPIC with its regressor history, 4 complex taps per path
   * - ``sic_capture``
     - residual capture, one 256x32 SRAM per polarization
   * - ``sic_err_pipe``
     - error pin register and fan-out stations
   * - ``sic_east_station``
     - east configuration station, a copy of every bridge output that goes to the east band, and the east read bus

Shared wrappers are ``sic_sram_256x32`` (the kit's
``RM_IHPSG13_1P_256x32_c2_bm_bist`` with the delay pin tied to 1, all
write-mask bits set and the BIST port unused), ``sic_clock_gate`` (the kit's
``sg13g2_slgcp_1``), ``sic_sync`` (two flip-flops) and, for the core reset
only, ``sic_reset_sync`` (two flip-flops and, behind them, one register per
band that the synchronized reset clears, each kept through synthesis). No SRAM, clock gate or synchronizer is
instantiated anywhere else.

Partition connections:

.. list-table::
   :header-rows: 1

   * - instance
     - reference
     - error
     - estimate goes to
     - scan chains
   * - ``u_path_hh``
     - ``x.H``
     - ``e.H``
     - combiner H, stage 1 (west band)
     - ``scan_in[3:0]``
   * - ``u_path_hv``
     - ``x.H``
     - ``e.V``
     - combiner V, stage 1 (west band)
     - ``scan_in[7:4]``
   * - ``u_path_vh``
     - ``x.V``
     - ``e.H``
     - combiner H, stage 2 (east band)
     - ``scan_in[11:8]``
   * - ``u_path_vv``
     - ``x.V``
     - ``e.V``
     - combiner V, stage 2 (east band)
     - ``scan_in[15:12]``

``scan_in[18:16]`` and ``scan_in[19]`` are the top's own chains on ``clk`` and
``pclk``. Scan outputs are tied low in the RTL until the chains are stitched.

Received path
~~~~~~~~~~~~~

The alignment SRAM of each polarization is written at clock 2 of frame ``n``
at address ``n mod 256`` and read at clock 3 at offset ``ALIGN`` (0 to 255),
so ``rx_aligned[n] = rx[n - ALIGN]``, zero for a word not yet written since
reset. At offset 0 the read returns the word written one clock before.

The write pointer steps with the write. A restart comes at clock 2 at the
earliest, and the frame that it cuts short still writes at that clock, so
every frame writes its word and the pointer follows the frame count across
restarts. At the read of frame ``n`` the pointer already stands at
``n + 1``, so the read address is the pointer less 1 less ``ALIGN``. The
word counts as written when ``ALIGN`` is below the pointer or all 256 words
have been written since reset.

XPIC
~~~~

The XPIC keeps the cleaned streams of the last 21 samples in flip-flops: the
update of the latest error (``ERR_DELAY = 15``, phase 8) reaches back to
``y[n-3]`` 17 samples after ``y[n]`` is formed.

The regressor history steps once per frame, so that the depth of every entry
follows the frame count. Normally the step comes at clock 7, when the ``y``
register loads. A frame that a restart cuts short before clock 7 never loads
its ``y``, and its step is made at clock 2 of the next frame. That step shifts
in the ``y`` register as it stands, so the sample of the frame before stands
in for the cut frame's own. The errors and past terms of the frames
after the restart thus find their samples, and only the terms that use the
cut frame's sample are not defined. The ``rx_out`` register loads only after
a ``y`` register load at clock 7, so the owed step never makes an output.

Two complex multipliers compute the 16 products of a sample in 8 clocks, each
product registered. The current-sample terms are added to the past terms,
which were computed in the frame before. Both operands of every product come
from registers loaded in the clock before, the coefficient and the ``y``
factor alike, so the current-sample products follow the ``y`` register by two
clocks. Coefficients are read at these clocks of frame ``n`` (clocks 3 to 8
belong to the past terms, computed at clocks 11 to 16 of frame ``n - 1``):

.. list-table::
   :header-rows: 1

   * - output
     - j = 0
     - j = 1
     - j = 2
     - j = 3
   * - H (``w_HH``, ``w_VH``)
     - 9
     - 3
     - 5
     - 7
   * - V (``w_HV``, ``w_VV``)
     - 10
     - 4
     - 6
     - 8

A read at clock ``c`` takes the coefficient as it stands just before edge
``c``: the operand register loads at ``c - 1`` and takes a write made at that
edge.

The V sum is complete at clock 11, and the ``rx_out`` register takes it
rounded and saturated at clock 12. H is rounded and saturated at clock 11.

The tap selects of each coefficient fetch, and the accumulator's base select
and the load enables of the H and V sums, are registered a clock ahead from
the frame phase stepped on by one. Each copy of a select drives at most 16
loads. In the first clock after a frame start or restart the selects are
those of the old phase:

* the ``j = 1`` product of output H for the new frame's sample can take
  another tap. After reset that product is zero, because ``y[-1]`` is.
* the sums of that clock can add to the wrong base or load the wrong total.
  That clock completes the H sum of the previous sample, and both sums start
  again from the rounding constant at clocks 4 and 5. After reset the sums
  and products are zero, so nothing changes. After a restart only the output
  of the sample in flight can change.

After a restart the output uses the sample cut short, so its data is not
defined in any case (section Sample frame).

The XPIC's error register loads one clock after the error pin register. It
finds the sample ``n`` of the error from that clock and ``ERR_DELAY`` as in
`Error pairing`_. The XPIC takes ``ERR_DELAY``, ``XPIC_ADAPT``,
``XPIC_STEP``, ``XPIC_CLEAR`` and the tap read index from the east
configuration station, one clock after the top registers (see
`Access timing`_). Each error updates tap index ``g`` of
all four paths, where ``g`` counts the errors accepted since reset modulo 4
(the first error has ``g = 0``). One complex multiplier serves the four
paths in turn. Each new value ``w - delta``, saturated, is registered
before it is written, so with the pin register at clock 1 the coefficients
are written at clock 6 (``w_HH[g]``), 7 (``w_VH[g]``), 8 (``w_HV[g]``) and
9 (``w_VV[g]``). ``XPIC_ADAPT`` and ``XPIC_STEP`` are sampled when the XPIC's
error register loads, and an error with ``XPIC_ADAPT`` clear still advances
``g``. ``XPIC_CLEAR`` wins over an update write in the same clock, later
writes of that update add their step to the identity, and ``g`` is not reset.

Capture
~~~~~~~

Writing ``CAPTURE`` to ``CTRL`` arms the capture. From the next cleaned
sample formed after the arm reaches the capture, 256 consecutive samples of
``y.H`` and ``y.V`` are written to the two capture memories at addresses 0 to
255, as ``{8'b0, y.Q, y.I}``. The capture then sets ``CAPTURE_DONE``. While
it runs, ``CTRL.CAPTURE`` reads 1. Arming clears ``CAPTURE_DONE``, and a
``CAPTURE`` write while a capture runs is ignored.

The capture's busy and done flops cross to the west band on their own nets
and land on registers in the bridge one clock later, both in the same clock.
Busy is high from the clock after the arm reaches the capture through the
clock in which done is high, so the bridge sees busy from access clock 4 of
the arming write (see `Access timing`_) and never sees done without busy. The
arm, the ``CTRL`` read-back and ``CAPTURE_DONE`` all use the landed bits. ``rst_n`` abandons a capture, and the
memories keep their contents. APB reads of the capture memories use an SRAM
cycle that the capture never uses, so they can run at any time. APB writes to
them are ignored.

Latency budgets
---------------

Received sample in to out at zero alignment offset, in clocks of frame ``n``:

.. list-table::
   :header-rows: 1

   * - clock
     - step
   * - 1
     - pin register, west band
   * - 2, 3
     - alignment SRAM write, then read of the same word
   * - 4
     - read-data register at the SRAM pins
   * - 5
     - combiner stage 1, west-column estimate
   * - 6
     - station at the east band's edge, east-column estimate landed beside it, on the rows of that estimate's partition pins
   * - 7
     - combiner stage 2, landed east-column estimate subtracted, ``y`` registered
   * - 8, 9
     - XPIC current-sample factor and coefficients registered (H, then V)
   * - 9, 10
     - XPIC current-sample products (H, then V)
   * - 10, 11
     - sums with the past terms (H, then V)
   * - 11
     - H rounded and saturated
   * - 12
     - ``rx_out`` register at the east pins, V rounded and saturated in front of it

The latency is 12 clocks, 4 inside the 16-clock bound. It is counted from the
edge that samples ``rx_in_valid`` to the edge that samples ``rx_out_valid``. ``rx_out_valid`` is
high for the cycle after clock 12 of every frame.

Error at the pins to the first updated coefficient:

.. list-table::
   :header-rows: 1

   * - clock
     - partition
     - XPIC
   * - 1
     - pin register, east band
     - pin register, east band
   * - 2
     - station at the east mouth of the horizontal channel (east column at the east band's partition edge)
     - XPIC error register
   * - 3
     - partition error register
     - product ``e * conj(y)``
   * - 4
     - product ``e * conj(x_d)``
     - rounding shift
   * - 5
     - sum of the products
     - new value ``w - delta``, saturated, in the staging register
   * - 6
     - rounding shift
     - first coefficient written (``w_HH[g]``)
   * - 7
     - first coefficient written
     -

Both are inside the 8-clock bound: 7 clocks in every partition and 6 in the
XPIC. The coefficient leak keeps the partition's 7 clocks, because its term
is formed in the product clocks (section Coefficient leak).

Top registers
-------------

The APB map has the top's registers at 0x000 to 0x3FF, one 256-byte window per
partition at 0x400 (HH), 0x500 (HV), 0x600 (VH) and 0x700 (VV), and the two
capture memories at 0x800 (H) and 0xC00 (V), one sample a 32-bit word. A write
anywhere in a partition window is forwarded to that partition's configuration
port, spare addresses included, with ``cfg_wdata = pwdata[15:0]``. Partition
read data is sign-extended from 24 bits. Unlisted top addresses read zero and
ignore writes.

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
     - RO, ``pclk`` domain
     - 0x53494301
     - identification, answered even while the core is in reset
   * - 0x004
     - CTRL
     - 0 XPIC_ADAPT, 1 XPIC_CLEAR, 2 CAPTURE
     - RW, XPIC_CLEAR writes only, CAPTURE reads busy
     - 0
     - XPIC update enable, XPIC identity, capture start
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
     - 0 RX_STREAM, 1 TX_STREAM, 2 ERR_STREAM, 3 EST_SLOT, 4 CAPTURE_DONE
     - RW1C
     - 0
     - sticky status
   * - 0x100 + 8*(4p + j) + 4c
     - XPIC_TAP
     - 15:0, sign-extended
     - RO
     - identity
     - path p (0 HH, 1 HV, 2 VH, 3 VV), tap j, part c (0 I, 1 Q)

A write of 1 to a status bit in the clock in which its event sets it leaves
the bit set. No read has a side effect, and ``paddr[1:0]`` is ignored. ``ID``
answers with no wait state. A core-side access completes within 16 ``pclk``
cycles from its setup phase, or 20 where the setup phase comes within seven
``pclk`` cycles after ``presetn`` rises, and a write has taken effect in the
core when it completes.
``cfg_wr`` and ``cfg_rd`` are one-clock strobes and are never high together.

``EST_SLOT`` shows a partition whose frame disagrees with the top's. HH's and
HV's ``est_valid`` are checked where they arrive and must be high only in the
cycle after clock 0 of a frame. VH's and VV's cross to the west band and land
on registers first, so the landed bits must be high only in the cycle after
clock 1. Each check uses the frame as it stands in that cycle, so a restart
at clock 1 hides an east estimate that came off its slot in the clock before.

Access timing
~~~~~~~~~~~~~

A core-side access crosses to ``clk`` through the request synchronizer. We
count its clocks from the edge at which the bridge takes the request (access
clock 0). The bridge registers its strobes, the forwarded address and data
and the top registers at clock 1, and the east configuration station copies
every one of them that goes to the east band at clock 2. The east band's read
sources are multiplexed onto one registered read bus, which lands on a
register in the bridge a clock later.

.. list-table::
   :header-rows: 1

   * - access
     - strobe at the unit
     - write applied, or read data at the unit
     - read data landed in the bridge
     - acknowledge
   * - top register
     - 1
     - 1
     - 1
     - 1
   * - HH, HV partition
     - 2 (pin register)
     - 3
     - 4 (entry register)
     - 5
   * - VH, VV partition
     - 3 (pin register)
     - 4
     - 6
     - 5 (write), 7 (read)
   * - XPIC tap read
     - 3 (read index)
     - 4
     - 6
     - 7
   * - capture memory read
     - 3 (pending read)
     - 5, or 6 when clock 4 falls on the capture's write slot
     - 7 or 8
     - 8 or 9
   * - ``CTRL`` writes to the XPIC and the capture, ``ERR_DELAY``, ``XPIC_STEP``
     - 2 (station)
     - 3 (clear applied, arm taken, values used from here on)
     -
     - 1

The request rises at the second ``pclk`` edge after the edge that takes the
transfer. The acknowledge crosses back through two flip-flops and one more
register, and ``pready`` is registered after them, so an access completes at
least three ``pclk`` periods (8.1 ``clk`` periods) after its acknowledge
rises. Every east unit has therefore taken a write, at access clock 4 at the
latest, before the access completes, although top-register writes are
acknowledged at clock 1. The partitions' ``ERR_DELAY`` registers and
the top's ``ERR_DELAY`` must be written with the same value.

Clocks, resets and test
-----------------------

The core clock has one root at the ``clk`` pin. Each partition builds its own
tree, and the top's tree allows for the partition latency that the
partition's timing views give. Clock gates sit on the coefficient groups, the
filter window, the XPIC taps and the configuration registers.

The channels and margins between the partitions have no rows, so the top's
core clock crosses the cluster once, through the horizontal channel. A root
buffer under the ``clk`` pin drives, at the channel's west mouth, the west
band's tap buffer and a strong driver, which drives the east band's tap
buffer at the east mouth across the channel. Below each tap the tree builder
builds the band's tree, partitions and SRAMs included, and balances the clock
as a whole against the partitions' insertion delay; the two bands' mean
register arrivals are then brought within one delay buffer of each other at
the slow corner. The top's clock nets route on Metal4 and Metal5. ``pclk``
has a tree of its own in the west band.

Each reset is asserted asynchronously and released through a ``sic_sync`` in
its own domain, the core reset through ``sic_reset_sync``. Its two stages
sit in the west band beside the ``rst_n`` pin, and each feeds the next
flip-flop and nothing else. The synchronized reset clears one more register
in each band, which loads a constant 1 and is kept through synthesis, so
both bands leave reset at the same edge, one clock after the second stage,
and no reset net with the band's 2,000 loads crosses the cluster: only the
synchronized reset crosses, to the east copy's clear pin, a register-to-register
path of one clock. A copy loaded from the first stage instead would make the
first stage feed two flip-flops, which could resolve a metastable first
stage differently. ``test_mode`` bypasses the synchronizer for both copies
and for their loads. Each partition gets the copy of its column's band.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - the whole core domain, the partitions included, is reset. No sample input is accepted. APB accesses to core-side addresses end with ``pslverr`` at the second ``pclk`` edge after the fall (the third where ``rst_n`` falls too close to an edge to count), unless the APB side took the acknowledge before the fall. ID still reads normally. The APB domain keeps running.
   * - ``rst_n`` rises
     - the core leaves reset at the third ``clk`` edge after ``rst_n`` rises. Inputs sampled at the first three edges are ignored; the fourth edge is the first that accepts a valid. The APB side takes the core as out of reset from the third ``pclk`` edge; a request then reaches the core no earlier than the sixth ``pclk`` edge (100 ns), after the core's release (three periods, 22.32 ns, or one period later where ``rst_n`` rises too close to an edge to count).
   * - ``presetn`` low
     - the APB domain is reset and ``pready`` is low. The core keeps its configuration and keeps running bit-exact. A handshake in flight is abandoned: a write either lands with the data that was presented or does not land.
   * - ``presetn`` rises
     - the APB domain leaves reset at the third ``pclk`` edge. An access that starts in the first cycles is held with ``pready`` low until the fourth ``pclk`` edge, which then counts as its setup phase, and it completes as one that starts there.

Every register that the core reads, and every sticky status bit, is a
``clk``-domain flip-flop reset by ``rst_n`` alone and reached from APB
through ``sic_cfg_bridge``. The APB side captures a transfer's address and data at the edge that takes it, and the bridge's held copies, like the captured ones, have no reset.
A write lands in the core a few ``clk`` cycles after the request crosses, so
its order against the sample streams is free.

Scan is full scan. Each chain stays in one clock domain, so no lockup latches
are needed. Each partition has 4 chains, and the top has 3 chains on ``clk``
and 1 on ``pclk``, 20 at the top in all. In ``shift`` both clocks run at 20 ns
with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` opens the clock gates'
test enables and bypasses the reset synchronizers. Capture timing is not a
signed-off mode and is not checked.

Floorplan
---------

The four partitions stand in a 2x2 cluster with 40 um channels. Each partition
has a 20 um halo, so the channels have no rows, and the north and south
margins, 50.4 um each, have no cells. Nets cross them unbuffered on Metal3
and Metal5, between stations placed in the bands at the channel mouths. About
210 nets run between the bands (table below), more than the channel's 95
tracks a layer carry: with 20 um margins, global routing of the first routed top sent about
100 of them straight over the partitions, where no track is free, so the
margins were widened to 120 Metal3 tracks each. For the same reason no top
pin stands over the cluster: clocks, resets, APB and the scan ports of the
west chains stand on the north edge over the west band, and the scan ports
of the east chains over the east band. The west band is 240 um wide, more
than its cells need, because every net between the bands leaves it through
the channel's west mouth or a margin (about 350 crossed its horizontal cut
at the mouth, which overflowed its vertical tracks at 144 um), and the nets
that run north and south beside its upper SRAM overflowed that passage at
192 um, where it was 68 um wide. Each cell is placed in the band of its
pipeline stage (section Latency budgets): the modules of the table below by band,
a combiner's stage-1 registers west and its station and output registers
east, the ``phase_east`` ring east, and other logic beside the registers it
feeds, so that a net crosses between the bands once. A net whose loads lie
in both bands gets one branch buffer at the far band's edge. Each combiner's
second stage has one clock from its stations to ``y`` for a 17-bit
subtraction and the saturation, so its 90 registers are fixed before global
placement in the order of the data: each bit of the landed east-column
estimate on the row of its partition pin at the east band's edge, the
partial sum's station of the same lane and bit beside it, and the ``y`` bit
of that lane and bit 60 um further east; global placement puts the logic
between them, and the registers are legalized after it. The west column holds HH (north)
and HV (south), the east column VH (north) and VV (south). The partition's
signal pins are all on its west edge in the master's R0 orientation, so the
orientations HH R0, VH MY, HV MX and VV R180 face the west column to the west
band and the east column to the east band, and put every partition SRAM on
the die's outer north or south side.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band
     - TX and RX pin registers, TX retiming, alignment SRAMs, combiner stage 1, APB block and bridge at its north end with the landing registers of the east band's read bus, capture busy and done, and the frame's landing registers
   * - horizontal channel
     - TX V reference eastward, partially cleaned RX eastward, west-column errors westward, no cells
   * - north and south margins
     - nets between the bands, no cells
   * - east band
     - error pin registers, stations, east configuration station and read bus, combiner stage 2, XPIC with its regressor history, capture SRAMs, ``rx_out`` registers

Every net between the bands leaves a register, a port or a partition pin
register and lands on one register, with no logic on the way, except the
three that keep their timing by design review rows V2 and V5: the TX V
reference, ``rx_in_valid`` into the ``phase_east`` ring and the ``rst_n`` pin.
Each of these gets one driver sized for the crossing and a branch buffer at
the east band's edge. ``cfg_wdata`` and the forwarded address also load HH
and HV in the west band, so they get a branch buffer too.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 33 33

   * - interface
     - dir
     - nets
     - driven by
     - lands on
   * - partial sums ``partial_i``, ``partial_q`` of both combiners
     - W to E
     - 68
     - ``u_combiner_[hv]`` ``partial_*``
     - ``u_combiner_[hv]`` ``station_*``
   * - TX V reference ``ref_v``, ``ref_valid``
     - W to E
     - 21
     - ``u_frame`` retiming register
     - VH and VV pin registers
   * - configuration to the east band: ``cfg_wr[3:2]``, ``cfg_rd[3:2]``, address 10:2, ``cfg_wdata``, ``err_delay``, ``xpic_step``, ``xpic_adapt``, ``xpic_clear``, ``capture_arm``, ``capture_read``, ``tap_read``
     - W to E
     - 42
     - ``u_cfg_bridge`` strobes, forwarded copies and top registers
     - ``u_east_station`` ``station_*``
   * - ``rx_in_valid``
     - W to E
     - 1
     - pin, sized driver
     - ``u_frame`` ``phase_east`` ring
   * - core reset, first stage
     - W to E
     - 1
     - ``u_core_rst_sync`` first stage
     - ``u_core_rst_sync`` east second stage
   * - ``rst_n`` pin
     - W to E
     - 1
     - pin, sized driver
     - east second stage's clear and its ``test_mode`` bypass
   * - error stations ``station_h``, ``station_v``, ``station_valid``
     - E to W
     - 41
     - ``u_err_pipe`` station
     - HH and HV error pin registers
   * - read bus ``read_bus_data``, ``read_bus_valid``
     - E to W
     - 33
     - ``u_east_station`` read bus
     - ``u_cfg_bridge`` ``landed_read_*``
   * - capture ``busy``, ``done``
     - E to W
     - 2
     - ``u_capture``
     - ``u_cfg_bridge`` ``landed_capture_*``
   * - error valid ``err_pin_seen``
     - E to W
     - 1
     - ``u_err_pipe`` pin register
     - ``u_frame`` ``landed_err_seen``
   * - ``est_valid[3:2]``
     - E to W
     - 2
     - VH and VV estimate valid registers
     - ``u_frame`` ``landed_est_valid``

That is 134 nets eastward and 79 westward, 213 in all, counted from the RTL.
The clock, ``test_mode``, ``scan_en`` and the scan chains that the flow
stitches come on top. The register names give each band to the flow: the
modules ``sic_east_station``, ``sic_err_pipe``, ``sic_xpic`` and
``sic_capture`` and the registers ``station_*`` (partial sum and landed east
estimate) and ``y`` of the combiners,
``phase_east`` of the frame and the east second stage of the core reset
synchronizer lie in the east band; ``sic_cfg_bridge`` with its
``landed_*`` registers, ``sic_frame`` with its ``landed_*`` registers,
``sic_apb_regs``, ``sic_rx_align``, the combiners' ``partial_*`` and the
synchronizer's first stage and west second stage lie in the west band.

Inside the partition the SRAM lies flat along the north edge (in R0), away from
the pin edge, with its pins facing the logic. The window, the
multiply-accumulates and the coefficient bank sit between the pin edge and the
SRAM. Partitions route on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with Metal5 straps crossing the SRAM's Metal4 supply pins. The top
routes signals on Metal1 to Metal5 and its grid on TopMetal1 and TopMetal2.
Static IR drop is shared as 1.5% in the partition and 1.5% in the top.

Utilization is the standard-cell area over the area left after the
partitions, the SRAMs and their 20 um halos, as the requirements define it,
so that margins, channels and core insets count as area. An SRAM abuts the
core edge, so its halo takes only its other three sides. The bands are
sized by their row area, which is smaller, and the floorplan check gives
both figures.

Sizes
-----

The plan's sizes were estimates. The table gives them beside the figures
measured at the first synthesis of the final RTL (``TAPS`` = 12) and at its
floorplan, from the runs named in the run table.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
   * - partition cells at synthesis
     - 17,000
     - 32,120, of which 25,881 without the synthesis buffers (2,129 flip-flops)
   * - partition cell area with scan
     - about 255,000 um2
     - 364,143 um2
   * - partition outline
     - about 840 x 670 um
     - 950.88 x 816.48 um (aspect 1.165), 52% of the rows left by the SRAM and its halo
   * - top's own cells at synthesis
     - 14,000
     - 36,979 (3,262 flip-flops) at the freeze, of which the XPIC is about 21,000; 36,750 after the closure changes (commit ``cc86b37``)
   * - top's own cell area with scan
     - about 200,000 um2
     - 463,554 um2
   * - west band
     - about 180 um
     - 240.00 um, at 20.3% (144.48 um at 52.1% and 192.00 um at 28.6% before it was widened for routing)
   * - east band
     - about 285 um
     - 500.80 um, at 53.7%
   * - north and south margins
     - 20 um
     - 50.40 um each, for routing
   * - die
     - about 2,225 x 1,420 um
     - 2,722.56 x 1,773.66 um (aspect 1.54), 44.4% over both bands, at the freeze; 2,820.00 x 1,773.66 um (aspect 1.59) after the closure changes

``TAPS`` is 12, the allowed length whose partition comes nearest the planned
17,000 cells: 12 taps gave 22,500 cells and 16 taps 23,500 in the same
synthesis. Both levels are larger than planned because the multipliers
dominate and this kit has no full-adder cell. The filter multiply of the
partition is split into registered 12x10 partial products, and every XPIC
product into 12x8 partials, to meet the period at the slow corner. The XPIC
sets the width of the east band. The west band and the margins are set by
routing, not by cells (section Floorplan), so the top's utilization is
44.4% against the 54% asked, an open item with its figure.

The outline that 54% gives follows from the frozen RTL's 463,554 um2 of
the top's own cells: 3,105,498 um2 of partitions, 289,178 um2 of their
halos, 197,954 um2 of SRAMs and 55,536 um2 of their halos, plus
463,554 / 0.54 = 858,433 um2, make 4,506,599 um2. The present die of
4,828,896 um2 is 39.7% by that definition. After the closure changes the
top's cells take 562,939 um2 at the floorplan, so 54% gives 4,690,646 um2
beside the locked 4,510,000 um2, and the die of 5,001,721 um2 is 41.6%. With the cluster 1,713.18 um
tall (margins of 20.16 um) and the west band at the 144.48 um that its
SRAMs allow, a die at 54% of its row area is still 4,529,000 um2, so the
bands must run above 54% of their rows to reach the outline.

A 2:1 rectangle of about 4.51 mm2 is 1,502 um tall. Two partitions and a
channel are 1,672.96 um tall before their outer halos (1,941.76 um with
the partitions turned), and a row of four is 3,803.52 um wide
(3,265.92 um turned), against the 3,003 um that such a rectangle is wide.
No arrangement of the four partitions fits, so the die cannot be 2:1 at
that area. A top of 2:1 at 54% of the area left after the partitions cannot hold four
near-square partitions. With the measured sizes, a 2:1 die as tall as the
cluster with 20 um margins (1,713 um) is 3,426 um wide, and the 2.5 mm2 it leaves beside the
partitions is about twice what the top's logic (0.86 mm2 at 54%) and its
SRAMs with their halos (0.29 mm2) need.
We hold the partition's utilization and a partition aspect of at most
1.25:1. The die aspect that follows is 1.54:1, an open item with its figure.

RTL freeze
----------

The RTL was frozen at commit ``4a97b52``. The partition's RTL is unchanged
since and passes every sign-off check. The top's RTL changed for timing
closure, each change with its reason in its commit:

- The routed top left slew and capacitance open on the crossings between
  the bands (a ``buf_2`` in ``u_combiner_h`` drove 828 fF across the
  channel, with a 3.078 ns slew at a combiner gate on the far side), so
  the crossings were restructured as section Floorplan gives, within the
  design review's rows V2 to V5.
- Its worst setup path ran from ``u_frame/phase_east[7]`` through the
  XPIC's fetch select decode to ``u_xpic/coef_v_q[2]`` (-2.313 ns), and
  ``u_xpic/low_v_qq[18]`` missed by 0.256 ns at placement, so the fetch
  selects and the product operands were registered, within row V1.
- The top's global route at ``5e7461e`` failed setup at the slow corner
  from the ``phase_east`` ring into the XPIC's sums and from the east
  estimate pins through ``y``, so the XPIC's sum selects were registered a
  clock ahead and the east estimate was given a landing register in the
  combiner, with every output unchanged.
- The top's global route at ``ad88f55`` still failed setup in the XPIC's
  filter sums (``u_xpic/low_v_qq[8]`` to ``u_xpic/total_h_i[31]``,
  -0.71 ns through 47 cells) and in its coefficient write (453 endpoints,
  worst -0.48 ns), whose adders synthesis had mapped as carry chains
  (6.73 ns and 5.92 ns of the period at synthesis, before any wire). The
  sums became carry-save trees into a parallel-prefix adder, and the
  coefficient write and the rounding shift use the same adder, with every
  output unchanged (5.30 ns to 5.95 ns and 5.29 ns to 5.58 ns at synthesis,
  depending on the run).
- Sign-off of run ``top, staged write`` (``00eade5``) failed setup by
  0.733 ns in the XPIC's filter sums, from ``u_xpic/total_h_i[0]`` through
  45 cells: synthesis had mapped the prefix adder as a carry chain again,
  and the multipliers' final adders as well (``u_xpic/coef_v_q[2]`` to
  ``u_xpic/low_v_qi``, -0.281 ns). Each level of the prefix adder is now a
  module of its own (``sic_prefix_level``), which synthesis maps alone, so
  no carry runs through more than one level's cell, and the levels
  alternate in polarity, one inverting cell a bit. The 20 multipliers are
  Baugh-Wooley arrays reduced in carry-save steps into the same adder
  (``sic_multiplier``). Every output is unchanged. At synthesis, before any
  wire, the XPIC's worst path went from 5.74 ns to 3.68 ns, and the top's
  cells from 684,273 um2 to 722,256 um2 (synthesis buffers included).

- Flat timing of run ``top, y skew`` failed setup by 0.156 ns from the
  core reset synchronizer, through a crossing station across the channel,
  to ``u_path_hh/rst_n`` (3.954 ns against its 3.72 ns budget with the
  leak ECO's partition). Synthesis had merged the synchronizer's two equal
  second-stage copies into one register, which the band assignment found
  by neither of its patterns and put in the east band, so the west band's
  reset crossed the channel. The core reset now goes through a wrapper of its own,
  ``sic_reset_sync``, whose copies are each marked to be kept, and the
  band assignment stops when one of its register patterns matches
  nothing. Copies loaded from the one first stage met timing but failed
  sign-off's crossing check (the first stage fed two flip-flops), so the
  copies sit behind both stages and the synchronized reset clears them.
  The core leaves reset one clock later than before, at the third edge
  after ``rst_n`` rises, and the fourth edge accepts the first valid.

- With the combiners' second stage placed in the order of its data, the
  top's sign-off failed setup by 0.450 ns on the XPIC's coefficient write
  (``u_xpic/delta_i[1]`` to ``u_xpic/coef_v_i[14]``, 274 endpoints, run
  ``top, anchored second stage``). The sum ``old - delta`` and its
  saturation drove the 16 taps, the old-value forward and the four operand
  lanes' bypass in the same clock. The new value is now registered before
  it is written, so every XPIC write lands a clock later and the XPIC's
  first updated coefficient comes 6 clocks after the error pin register,
  inside the 8-clock bound. The model, the reference cases and the
  error-bound check follow. The old value is taken from the tap without a
  forward, since a tap comes back only with the fourth error after, and a
  write whose sum is formed in the clock of an ``XPIC_CLEAR`` takes a sum
  from the identity, formed beside the other and selected after
  saturation, because the clear arrives late from the east station.

A further RTL change needs a reason from a report, a review or a failing
test, and its commit names it.
