Verification plan
=================

Proxima-SIC is verified at the top level by one self-checking testbench,
``tb/sic_top_tb.sv``, that replays cases written by the bit-exact reference
model in ``model/``. The partitions are tested where they stand, inside the
top. Every run compares every defined ``rx_out`` sample with the model, so a
wrong pairing, rounding or coefficient timing anywhere shows as a mismatch.

Reference model
---------------

The model follows the specification clock by clock at the ports and event by
event inside: it knows at which clock every coefficient is read by a filter
and written by an update, so the interleaving of the two is exact for every
phase. It plays the demodulator too. The decision is the transmitted remote
symbol (data-aided), and the error is ``sat10(rx_out - decision)``. The
remote streams are 16-QAM with a cross-polar mix of about -20 dB, the echo
paths are short FIR channels behind a bulk delay, and a little noise is
added. The TX references are 16-QAM through a root-raised-cosine filter
(roll-off 0.25, six symbols each side) at one sample per symbol, about
280 LSB rms per part, so every bit of the reference toggles. The model also
predicts ``EST_SLOT`` from the phase of each partition's ``est_valid``.

``make cases`` runs ``model/gen_cases.py``, which writes the case files below.
They are committed together with their generator.

Case files
----------

Each run reads ``tests/cases/NAME.hex`` with ``$readmemh``. A record is 80
bits (20 hex digits): ``{kind[7:0], clock[23:0], data[47:0]}``. ``clock``
counts ``clk`` rising edges from the reference edge, which is the first edge
at which the core accepts input after the bench's initial reset (the fourth
edge after ``rst_n`` rises). Records are in file order, and stream records
are sorted by clock.

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
     - data
   * - 0x01
     - ``tx_ref_valid`` high, sampled at ``clock``
     - ``tx_ref_data`` in 39:0
   * - 0x02
     - ``rx_in_valid`` high, sampled at ``clock``
     - ``rx_in_data`` in 47:0
   * - 0x03
     - ``err_valid`` high, sampled at ``clock``
     - ``err_data`` in 39:0
   * - 0x10
     - the ``rx_out`` register loads at ``clock``, so ``rx_out_valid`` is high in the cycle after it
     - expected ``rx_out_data`` in 47:0
   * - 0x11
     - as 0x10, for an output whose data a restart leaves undefined, so only its timing is checked
     - none
   * - 0x20
     - APB write, started once ``clock`` is reached
     - address in 43:32, data in 31:0
   * - 0x21
     - APB read, started once ``clock`` is reached, data must match
     - address in 43:32, expected data in 31:0
   * - 0x22
     - APB read, started once ``clock`` is reached, ``pslverr`` must be set
     - address in 43:32
   * - 0x23
     - APB read, started once ``clock`` is reached, data must equal one of two values (a register that an abandoned write may or may not have changed)
     - address in 43:32, the two values in 31:16 and 15:0
   * - 0x30
     - ``rst_n`` low from ``clock`` for ``data`` clocks
     - length in clocks
   * - 0x31
     - ``presetn`` low from the first ``pclk`` edge after ``clock``, for ``data`` ``pclk`` cycles
     - length in ``pclk`` cycles
   * - 0x32
     - ``presetn`` low in the access phase of an ID read started once ``clock`` is reached, for ``data`` ``pclk`` cycles; ``pready`` must be low 1 ns after ``presetn`` falls
     - length in ``pclk`` cycles
   * - 0x33
     - an access started once ``clock`` is reached, with ``presetn`` falling 1 ns before the ``pclk`` edge that ends its cycle ``c`` (0 the setup phase, 15 the cycle in which ``pready`` is high), low for ``length`` cycles; an ``ID`` read must then complete normally in the first cycle after it rises
     - write flag in 47, address in 43:32, ``c`` in 31:28, ``length`` in 27:16, write data in 15:0
   * - 0x34
     - as 0x33 with ``rst_n`` for ``length`` clocks, the core idle; the access must end with ``pready`` and ``pslverr`` by the second ``pclk`` edge after the fall, or, with ``c`` = 15, complete without ``pslverr`` and with the expected read data
     - as 0x33, expected read data in 15:0
   * - 0x40
     - capture check: the 256 captured words of each polarization, read over APB once ``CAPTURE_DONE`` is set, must equal 256 consecutive entries of the candidate list that follows
     - number of candidates in 23:0
   * - 0x41
     - one candidate, the model's cleaned samples of one frame, in frame order
     - ``y.V`` as ``{Q, I}`` in 47:24, ``y.H`` as ``{Q, I}`` in 23:0
   * - 0xFF
     - end of the case; the run passes if every check held
     - none

Every run's ``SUMMARY`` line gives ``core_waits_max``, the most wait states
of a core-side access answered without ``pslverr``. Stream and reset records
are replayed at their clocks. APB records are
replayed in file order by the APB master, each starting at the first ``pclk``
edge after its clock and after the access before it has completed, so the
streams run on while APB traffic goes on. A case that depends on the order of
a write against the streams leaves 64 clocks or more between the APB record
and the first stream record that depends on it. An ``rx_out_valid`` that the case does not expect is a failure, and so
is an expected one that does not come.

The model gives every output a value, including those of the samples in
flight at a restart, whose data the specification leaves undefined (section
Sample frame). Those on which the design agrees stay checked, such as the
sample cut short by a restart at clock 2, which comes out ``ALIGN`` frames
later. The generator writes kind 0x11 for exactly those that the design
forms otherwise:

* the output of the frame before a restart at clock 3, which the restart
  delays past a new load of its H part;
* after a restart at clock 7 or 8, the output of the frame cut short and
  that of the next frame, whose first H product takes a ``j = 0`` tap
  fetched for the old phase;
* the outputs of the three frames after a restart that take the sample cut
  short through a nonzero tap ``j``, and the output of the next frame
  whenever any tap ``j >= 1`` is nonzero.

Only ``test=restarts`` has such outputs, six of its 954.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - sustained traffic with all four canceller paths and the XPIC adapting together, convergence of echo and cross-polar leakage, final coefficient read-back, ``FIGURE clocks_per_sample`` and ``FIGURE rx_latency_clocks``, the activity for power
   * - ``test=phases``
     - every one of the 64 pairs of TX phase and error phase, with changes of phase in mid-traffic
   * - ``test=delays``
     - alignment offsets 0xC5 and 0x3A, swapped halfway so that every bit is set in each polarization, ``ERR_DELAY`` of 7 and 15, bulk delay at its maximum (converges) and above it (clamped, status set)
   * - ``test=rst_core``
     - ``rst_n`` alone in mid-traffic: error responses during reset, a read on its way to the core when ``rst_n`` falls ends with ``pslverr``, no sample accepted, an access in the first cycle after the reset ends, bit-exact after it, and with the core idle ``rst_n`` falling 1 ns before the edge of the setup phase or of cycles 1 and 2 of a write, of cycle 4 of a read waiting on the core, and in the completion cycle of a read and of a write: each ends with ``pready`` and ``pslverr`` by the second ``pclk`` edge, or completes normally with its data, no write lands after the reset, and later accesses and 200 frames are bit-exact. No zero-delay run can show the race of a reset against the edge, so these cases hold the outcome and not the structure (design review, rows R2 and R8)
   * - ``test=rst_apb``
     - ``presetn`` alone in mid-traffic and in mid-write, outputs and configuration unchanged, ``presetn`` falling in the access phase of an ID read takes ``pready`` low at once, an access in the first cycle after the reset ends, and ``presetn`` falling 1 ns before the edge of the setup phase, of cycles 1 to 3 and of the completion cycle of writes to ``XPIC_STEP`` and HH ``STEP`` behind a partition read, each register then reading either its earlier or its written value and nothing else changing, and a read abandoned in its completion cycle
   * - ``test=registers``
     - reset values, every register and every spare address of the top and of every partition, every coefficient at the final ``TAPS``, ``rx_out`` driven onto, next to and over both rails in each output and part, coefficients, estimates and cleaned samples saturated both ways by constant errors at ``STEP`` 0, then cleared, then each partition's filter sum placed exactly on and one below the rounding point of its estimate in each part, under frozen adapted coefficients and the identity XPIC
   * - ``test=capture``
     - residual capture of 256 samples against the model, ``CTRL.CAPTURE`` read busy and ``CAPTURE_DONE`` set at the end, then a second arm with ``CAPTURE_DONE`` still set, which clears it, and a ``CAPTURE`` write 100 frames into that capture, which must be ignored (taken as an arm, it starts the capture again at word 0 and no candidate run matches)
   * - ``test=streams``
     - a restart 7 clocks into frame 0, the first valid regressor bank with a change of ``E`` in mid-frame, unwritten history words read under adapted coefficients, gaps of 7, 9 and 16 clocks and a pause in each input stream with ``STATUS`` read and cleared after each, an early and a late restart
   * - ``test=restarts``
     - restarts under nonzero received samples, with the partitions' coefficients zero so that ``y`` equals the aligned sample. With ``ALIGN_H = ALIGN_V = 40`` and the identity XPIC: restarts at clock 2 of frame 40, at clock 3, at clock 2 of a frame without its valid and at clock 8, each followed by 44 frames. After a core reset, with ``ERR_DELAY`` 6, ``XPIC_STEP`` 0 and ``XPIC_ADAPT`` set: a restart at clock 3 of frame 30, then four errors placed by the case (``g = 0`` to 3, the first at clock 5 of frame 33 for sample 26) whose regressors are samples 26 to 28, and all 32 XPIC tap words read back. Then, after ``XPIC_CLEAR``, taps ``j = 0``, 1 and 3 set with ``j = 2`` left zero, and a restart at clock 5, after which the second output takes its ``j = 3`` term from before the restart. The run fails on a copy of the top whose alignment pointer steps at the read, at the output of frame 41 (``rx[0]`` in place of ``rx[1]``), and on one whose XPIC history steps only at clock 7, at the output of sample 34, the first after the ``g = 0`` update. With the outputs after the core reset left unchecked, that copy fails at the read of ``w_HH[0].I`` (20049 in place of 16209, the update with ``y.H[25]`` in place of ``y.H[26]``), and with only the outputs after ``XPIC_CLEAR`` checked, at the second output after the restart at clock 5

Mutant survivors
----------------

Five mutants of the sign-off draw pass every run (27 of 30 caught over all
modules, 18 of 20 in control logic, at commit ``dff34b8``). Three of them
change no output under any input. The other two change only the outcome of
a register write that lands in one particular clock, which the cases
cannot place.

* ``u_xpic.total_h_q[12]`` inverted. Yosys reads that flop in the hold path
  of its own enable and as the base of the next H term, while ``out_h`` takes
  bits 31:14 straight from it. The phase ring puts exactly one hold between
  each load and the next base read, a restart included, so the hold inverts
  bit 12 and the read inverts it back.
* ``stream_gap`` with bit 3 of its increment stuck at 1. After a valid the
  count runs 1, 10 to 15, 8, 9 in place of 1 to 9, so it is 8 and 9 at the
  same clocks, and a stream error looks only at those two values. Before the
  first valid the count goes straight to 9, where ``stream_seen`` holds the
  check off in both.
* ``u_cfg_bridge.wdata`` loaded in every clock but the one that takes the
  request. The held data change only at a start, which needs the core side
  idle, and the new data reach ``wdata`` at least a clock before the request
  is taken. ``wdata`` is stored or forwarded with a strobe only in ``Issue``,
  the clock after.
* ``|landed_est_valid`` stuck at 0 in the estimate slot check, so the east
  partitions' landed ``est_valid`` never sets ``EST_SLOT``. All four
  partitions take the same ``ref_valid`` and reset at the same edge, so
  VH's and VV's ``est_valid`` rise in the same clock as HH's and HV's. The
  landed bits fail their check only when ``phase[1]`` is low a clock later,
  and then ``phase[0]`` was low too, so the west check has already set the
  bit one clock before. The mutant shows only when a ``STATUS`` write that
  clears ``EST_SLOT`` lands in the clock between the two checks, and the
  cases do not place a write's landing to the clock. It is a listed miss.
* ``u_xpic.u_cleared_q.half[0]`` stuck at 1. The adder forms the staged
  value ``sat16(0 - delta_q)`` that an XPIC write takes when ``XPIC_CLEAR``
  comes in the clock in which its sum is formed, and the mutant changes it
  only for an odd ``delta_q``. The model lands every register write at a
  nominal clock, and the request crossing puts the real landing 10 to 13
  clocks after the record's clock depending on the ``pclk`` phase (250
  ``CTRL`` writes at every phase in a scratch copy of the top bench), so
  the cases cannot place a clear against a write in flight. The XPIC unit
  bench drives exactly that and fails on the mutant (231,165 failed checks
  in its four runs). It is a listed miss of the top cases.

Project checks
--------------

Six checks that the sign-off tool does not make are scripts of the
project. Each was seen to fail on a broken copy of its input, the antenna
check on the GDS of a partition built without the SRAM diodes.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what it holds
   * - four-state reset simulation
     - ``make four-state``
     - Icarus, every register starting unknown, both resets released and then each pulsed alone in mid-traffic: no probed control signal or output is unknown from the first edge after each synchronizer releases
   * - error-to-coefficient bound
     - ``make error-bound``
     - the first coefficient written after an error is sampled at the pins, at ``ERR_DELAY`` 0, 7 and 15 and all eight phases: at most 8 clocks, and exactly the specification's 7 (partitions) and 6 (XPIC)
   * - XPIC unit bench
     - ``make xpic-unit``; a copy of the XPIC with ``python3 scripts/xpic_unit.py --rtl COPY --work FOLDER``
     - ``sic_xpic`` alone, four runs of 400,000 clocks. The bench drives random one-hot phases (idle now and then), ``y``, ``ERR_DELAY`` and read indices, errors at random and at the rails with random ``XPIC_ADAPT`` and ``XPIC_STEP``, ``XPIC_CLEAR`` from the error register's clock to 9 clocks after it, and asynchronous resets on either side of a rising edge, most of them in mid-update. Errors are at least 8 clocks apart in two runs and 1 clock or more in the other two. After every clock, all 16 taps, the four operand lanes and ``tap_value`` (the tap as it stood before the clock) must match a reference of the model's rules: write ``k`` of an error lands at the XPIC error register's clock + 4 + ``k`` as ``sat16(w - delta)`` of the tap as it stands then, and ``XPIC_CLEAR`` at the same clock wins. Each write's tap and step must reach the rounding shift register on time, with the step computed from the error and the regressors that the error register took. In a clock with ``product_write``, neither ``delta_write`` nor ``staged_write`` may carry ``product_tap``, since the old value has no forward. The four runs gave 1,600,000 clocks, 224,940 errors and 657,987 writes. In the runs with any spacing, 102,570 errors came closer than 8 clocks after the one before, the closest 1 clock after it. ``XPIC_CLEAR`` met a write 31,773 times at its landing clock, 32,012 times one clock before it and 31,886 times two clocks before it. There were 3,027 resets in mid-update and 157,060 lane fetches of a tap being written, and 0 forward hits in 662,499 update fetches. The bench failed on four copies of the XPIC:

       * the staging register without the clear select (``staged_*`` always take ``written_*``): 147,731 failed checks;
       * ``old_*`` without the clear priority: 148,139 failed checks;
       * ``match_*`` taken from ``product_write`` and ``product_tap`` in place of ``delta_*``: 102,000 failed checks;
       * ``product_tap``'s group fixed at 0, so that every update fetches and writes group 0: failed checks in every run, and 50,778 forward hits in the two runs with any spacing (none at 8 clocks or more)
   * - XPIC arithmetic unit bench
     - ``make arith-unit``; a copy of the arithmetic with ``python3 scripts/arith_unit.py --rtl COPY --work FOLDER``
     - ``sic_arith.sv`` under Verilator: the three multipliers that the XPIC instantiates on every operand pair (4,194,304 pairs of the 10-bit signed by 12-bit signed one, 1,048,576 of each 8-bit signed and unsigned by 12-bit signed one) against the simulator's product, and the 32-bit and 23-bit prefix adders on 16 corners and 2,000,000 random pairs, of which every fourth is an operand and its complement (249,731 of them with a carry in, which runs the whole width), against the simulator's sum. The bench failed on four copies of the arithmetic:

       * the sign row's constant left out of the multipliers' correction: 5,242,880 failed checks;
       * a plain row's sign bit not inverted: 6,291,456 failed checks;
       * the first generate term of the inverting prefix levels taken one bit too low: 7,664,170 failed checks;
       * the last prefix level's input polarity swapped: 10,291,488 failed checks
   * - scan shift
     - ``make scan-shift``
     - a pattern shifted through every chain of both placed netlists in Verilator comes out delayed by the chain length that the database gives
   * - antenna on the GDS
     - ``make antenna-path``, ``make antenna-top``, ``make antenna-path-eco``, ``make antenna-top-eco``
     - a stricter copy of the kit's antenna deck, made from the kit's file at each run, on each level's GDS with the SRAMs' and partitions' own metal and gates: a diode or a driver protects a gate only from the metal that joins it. No gate over a cumulative ratio of 220 against the limit of 200, and every gate between the two listed (runs/sram_diodes.rst). On the partition built without the SRAM diodes it failed with gates behind two SRAM inputs at 242.0 and 231.9

Icarus does not elaborate some of the RTL's packed-array indexing, so the
four-state and error-bound checks simulate the RTL as Yosys elaborates it
(``read_slang``, ``proc``, no optimisation). Its muxes treat an unknown
select more pessimistically than the RTL's ``if`` and ``case``. The XPIC
unit bench runs the RTL itself under Verilator, two-state, with the kit's
cell models behind ``sic_clock_gate`` and their timing left out. The
arithmetic unit bench runs ``sic_arith.sv`` alone, two-state; the
synthesized netlist is simulated only by sign-off's gate-level check. In
the XPIC unit bench's runs with errors closer than 8 clocks, a new error cuts off the writes of
the one before whose products are not yet formed, as the error register
restarts its rotation. The error pin register drops such errors before
the XPIC. The scan shift simulation is two-state with zero delay, and the
partitions are black boxes at the top, so each level's chains are flushed
on their own.

Coefficient leak ECO
--------------------

The leak is verified on a patched copy of the frozen RTL and benches.
``make eco-rtl`` copies ``rtl/``, ``tb/``, ``designs/``, ``scripts/`` and the
four-state and error-bound benches to ``build/eco`` and applies
``eco/leak.patch``. The frozen files are never edited, so the signed-off
database still builds from them. The patched partition is judged by
``signoff/sic_path_eco.toml`` (``make eco-function-path``), with the same
limits as the frozen partition, and the top around it by
``signoff/sic_top_eco.toml`` (``make eco-function-top``).

The cases are written by ``model/leak_cases.py`` (``make eco-cases``, checked
by ``make eco-check-cases``) with the model's leak option on, and stand in
``tests/cases`` beside the others. The model's default leaves the leak out,
so every frozen case is unchanged.

Runs of the patched bench
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench plays the frozen cases, with ``registers`` replaced by
``leak_registers``, because the frozen case expects 0x06 to read zero after
all ones were written there. No other frozen case writes 0x06, so those
seven runs also show that a partition whose ``LEAK`` is never written is
bit-exact with the frozen design.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=leak_registers``
     - the ``registers`` run with the leak in the model: ``LEAK`` reads 0 after reset, 0x1F after all ones are written, and the rest of the run (coefficient saturation, clear, estimate rounding) goes on with ``LEAK`` at 31, which must change nothing
   * - ``test=leak_arith``
     - 32 rounds in which every tap is cleared, driven to its rails at ``STEP`` 0 with the leak off, pushed on with the leak on for 8 frames and left to decay under a zero error for 12, then the first and last groups are read back. Path ``p`` runs ``LEAK = (round + 8p) mod 32``, so every path meets every setting, and the rails swap sides each round. The generator fails unless each path at each shift from 1 to 23 has leaked a positive tap, a negative tap and a tap at a rail, at 24 to 31 a tap at a rail, and at some shift from 6 to 23 a sum that saturates
   * - ``test=leak_control``
     - ``LEAK`` written to each path in mid-traffic (different values, errors held back over the write slots) and read back, ``presetn`` alone with a read of ``LEAK`` in the first cycles after it, ``ADAPT`` cleared with errors still coming and the taps read twice to show that nothing decays, ``rst_n`` alone in mid-traffic with a read that ends in ``pslverr`` during the reset and a read of ``LEAK`` (0) as soon as the APB side takes the core as out of reset, then the leak set again and 500 frames bit-exact
   * - ``test=leak_drift``
     - a colored reference, first-order autoregressive with its pole at 0.999 and 400 LSB rms per part, so that it sits at its 10-bit rails for long stretches, at ``STEP`` 2. Each path trains on the shaped reference for 3,000 frames from zero and then takes 12,000 frames of the colored one, once with ``LEAK`` 0 and once, after a clear of every path and of the XPIC, with ``LEAK`` 4. The taps are read back before and after each 6,000 frames
   * - ``sic_path_leak_tb`` (partition bench)
     - the partition alone, with a constant reference and error, so that the taps of a group stay equal. A ``LEAK`` write reaches the port from 8 clocks before to 7 clocks after a single error, twice over, and every tap of the updated group must equal ``c - rnd(c, LEAK) + step`` with the ``LEAK`` that stood before the edge that loaded the error register. Then a ``CLEAR`` reaches the port from 4 clocks before to 8 clocks after an error, and each tap of the updated group must hold its step added to zero if its write comes after the clear, and zero otherwise

The top's bench cannot place a write against an error to the clock, because
the interface leaves the landing clock of a write free. That holds for
``CLEAR`` in the frozen design as well, whose clear of the tap read ahead of
the add no top-level case reaches. The partition bench
can, since the configuration port applies a write one clock after the port
register takes it. It is an extra bench of the partition's configuration, so
it counts for coverage and mutants.

Every coefficient read of the patched bench is checked against the model.
The bench also prints each block of coefficient reads as a ``TAPS`` line per
path: the peak and the norm of the tap parts, and the largest change of a
tap part since the path's previous block, in units of 1.0 (2**20 LSB). The
generator prints the same figures from the model, and they agree to the
last digit.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition, bench, 11 runs (``make eco-function-path``)
     - all pass, ``FIGURE rx_latency_clocks`` 12 and ``clocks_per_sample`` 8 from the workload
   * - coverage
     - lines 99.6% (460 of 462), branches 99.4% (174 of 175) from the top's bench alone
   * - mutants, draw over all modules
     - 30 of 30 caught, one more proved equivalent, two set aside by rule
   * - mutants, draw in control logic
     - 20 of 20 caught, one of them only by the partition bench
   * - mutants, second draw (``--seed 2``), patch before the prefix add
     - 30 of 30 over all modules, 19 of 20 in control logic, one survivor (below)
   * - top, ``make eco-function-top``, patch before the prefix add
     - bench passes, lines 99.5%, branches 98.7%, mutants 29 of 30 over all modules and 17 of 20 in control logic, the four survivors of the frozen top (section Mutant survivors)
   * - four-state (``make eco-four-state``)
     - pass, with ``LEAK`` set to 3, 8, 15 and 24 in the four paths in traffic and the partition's ``leak``, ``u_lms.select_leak`` and the copies ``u_coef.g_leak[*].shift`` and ``g_leak[*].on`` among the probes: 0 unknown of 362,364 probe values
   * - error bound (``make eco-error-bound``)
     - pass, with ``LEAK`` 6 to 9 in the four paths: 7 clocks in every partition and 6 in the XPIC at ``ERR_DELAY`` 0, 7 and 15 and all eight phases

With the patch before the prefix add, the first draw left one survivor. It
took the reset off ``u_fir.operand_sample`` in the filter, which the ECO
does not touch. The register loads in every clock and feeds only products
that the accumulator takes in cycles 4 and later of a partition frame, and
the first frame after a reset starts at least two clocks after it. So it
changes no output, but the proof did not end within its time. The survivor
of the second draw takes the reset off
``u_lms.error_valid``, which also loads in every clock. While ``rst_n`` is
low the top holds ``err_valid`` low and every register that it could reach
is held in reset, so it too changes no output.

Taps under the colored reference, from run ``test=leak_drift`` (bench and
model alike, peak / norm / largest change since the read-back before):

.. list-table::
   :header-rows: 1

   * - read-back
     - HH
     - HV
     - VV
   * - shaped reference, 3,000 frames
     - 0.771 / 0.934 / -
     - 0.193 / 0.233 / -
     - 0.751 / 0.893 / -
   * - ``LEAK`` 0, colored, 6,000 frames
     - 0.782 / 0.966 / 0.070
     - 0.213 / 0.286 / 0.057
     - 0.726 / 0.899 / 0.087
   * - ``LEAK`` 0, colored, 12,000 frames
     - 1.460 / 3.619 / 1.223
     - 2.708 / 7.803 / 2.752
     - 1.180 / 2.565 / 1.118
   * - shaped reference again, 3,000 frames
     - 0.771 / 0.934 / -
     - 0.193 / 0.233 / -
     - 0.753 / 0.895 / -
   * - ``LEAK`` 4, colored, 6,000 frames
     - 0.046 / 0.144 / 0.732
     - 0.009 / 0.024 / 0.200
     - 0.013 / 0.031 / 0.740
   * - ``LEAK`` 4, colored, 12,000 frames
     - 0.038 / 0.128 / 0.031
     - 0.016 / 0.050 / 0.021
     - 0.031 / 0.090 / 0.027

With ``LEAK`` 0 the taps hold for the first 6,000 frames and then run off
while the reference sits at its rails, where it is nearly constant and
excites little more than the sum of the taps: the HV taps reach a norm of
7.8, thirty times their trained value. On the same reference with
``LEAK`` 4 the taps shrink to a norm of 0.17 or less and change by at most
0.067 between read-backs.

This is a demonstration of one case, not a margin. Model runs of the same
arrangement outside the committed cases (so not replayed by the bench)
bound it:

* With ``LEAK`` 5, 6 or 8 in place of 4 the taps ran off as well, later
  than with the leak off. Only a strong leak held them, and ``LEAK`` 4 takes
  a sixteenth of each tap per update, so it keeps the taps small rather
  than near the echo path. The cancellation that it leaves under a colored
  reference is not judged here.
* At ``STEP`` 3, the step of every other run, the taps did not run off
  within 15,000 colored frames, with or without the leak. At 280 LSB rms
  and ``STEP`` 2 they ran off in one of four arrangements.
* The XPIC runs off with the partitions (its taps reach their rail of 2),
  and the XPIC has no leak.

Not run on the patched design: gate-level simulation, and everything after
synthesis (equivalence, structure, crossings, timing, layout and the
``frozen`` check), because the physical ECO has not been made. The
``[frozen]`` tables name the signed-off databases as their start and keep
ports, pins, pin order and outline (and, at the top, its netlist and
placement), but nothing has checked them yet.
