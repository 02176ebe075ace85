import argparse
import math
import os
import random
import sys

from model.channel import Channel
from model.sic_model import (CAPTURE_DONE, CHIP_ID, ERR_PHASE, ERR_STREAM, EST_SLOT, PATHS,
                             REF_STREAM, RX_STREAM, TX_STREAM, XPIC_OUTPUT_PATHS, ZERO, SicTop, cadd, cmul, pack_pair,
                             rnd, sat)
from model.trace import Trace, residual_report

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
DUMP_DIR = os.path.join(ROOT, "build", "model")

# APB records are 64 clocks apart, so each access starts at its own clock and
# completes within the slot. A read must give one value at every edge from 2
# to 56 clocks into its slot, and the model applies a write 24 clocks in. A
# write whose order against the streams matters holds the streams off for
# the whole slot.
APB_SLOT = 64
APB_LAND = 24
READ_WINDOW = (2, 56)
PCLK_NS = 20.0
CLK_NS = 7.44

# A reset in an access falls 1 ns before the pclk edge that ends the given
# cycle of it, cycle 0 being the setup phase, or in the cycle in which pready
# is high. After an rst_n in an access the next one waits until the APB side
# has taken the core as out of reset again.
COMPLETION = 15
CORE_SETTLE = 16

# An access started this many clocks after rst_n rises, or later, finds the
# APB side taking the core as out of reset, whatever the phase of pclk.
CORE_READY_CLOCK = 6

STREAM_KINDS = (0x01, 0x02, 0x03, 0x30, 0x31)
OUTPUT_KINDS = (0x10, 0x11)
WINDOW_BASE = {"hh": 0x400, "hv": 0x500, "vh": 0x600, "vv": 0x700}


def window(path, cfg_address):
    return WINDOW_BASE[path] + 4 * cfg_address


def clamp(delay, taps):
    return min(max(delay, 2), 255 - 16 - (taps - 1))


# RUN DRIVER

class Run:
    def __init__(self, name, taps=12, seed=1, trace_frames=None, leak=False, **channel):
        self.name = name
        self.taps = taps
        self.leak = leak
        self.records = []
        self.clock = 0
        self.quiet_until = 0
        self.apb_next = 0
        self.trace = Trace(trace_frames) if trace_frames is not None else None
        self.model = SicTop(taps, self.trace, leak)
        self.channel = Channel(seed, **channel)
        self.reset_release = None
        self.epochs = []

        self.xpic_snapshots = {0: {name: list(taps) for name, taps in self.model.xpic.items()}}
        self.watches = []
        self.undefined = set()
        self.pending = {}
        self.last_error_edge = None
        self.fresh = set()

        self.tx_phase = 1
        self.err_phase = 1
        self.err_delay = 0
        self.align = {"h": 0, "v": 0}
        self.delays = {path: 2 for path in PATHS}
        self.delay_registers = dict(self.delays)
        self.tx_zero = False
        self.rx_zero = False
        self.close_errors = False
        self.skip_tx = 0
        self.skip_err = 0
        self.skip_rx = 0
        self.forced_error = None
        self.tx_constant = None
        self.tx_source = None
        self.rx_source = None

    # RECORDS

    def add(self, clock, kind, data=0):
        if kind in STREAM_KINDS:
            group = 0
        elif kind in OUTPUT_KINDS:
            group = 1
        elif kind == 0xFF:
            group = 3
        else:
            group = 2
        record = [clock, group, len(self.records), kind, data]
        self.records.append(record)
        return record

    def text(self):
        ordered = sorted(self.records)
        self.validate(ordered)
        return "".join(f"{kind:02X}{clock:06X}{data:012X}\n" for clock, _, _, kind, data in ordered)

    def validate(self, ordered):
        assert not self.watches, f"{self.name}: reads left unresolved"
        for clock, _, _, kind, data in ordered:
            assert 0 <= clock < 1 << 24 and 0 <= data < 1 << 48
        assert ordered[-1][3] == 0xFF

    # EDGE

    def step(self, rx=None, tx=None, err=None):
        edge = self.clock
        if rx is not None:
            self.add(edge, 0x02, rx)
        if tx is not None:
            self.add(edge, 0x01, tx)
        if err is not None:
            self.add(edge, 0x03, err)
        if self.model is None and self.reset_release is not None and edge == self.reset_release + 3:
            self.model = SicTop(self.taps, self.trace, self.leak)
            self.undefined = set()
            self.restart_demodulator()
        if self.model is not None:
            for sample, value in self.model.edge(edge, rx, tx, err):
                if sample in self.undefined:
                    self.add(edge, 0x11)
                    continue
                self.add(edge, 0x10, pack_pair(value[0], value[1], 12))
                self.demodulate(edge, sample, value)
        self.resolve_reads(edge)
        self.clock += 1

    def resolve_reads(self, edge):
        for watch in list(self.watches):
            record, address, expect, first, last = watch[:5]
            if edge < first:
                continue
            value = CHIP_ID if address == 0x000 else self.model.register_read(address)
            if len(watch) == 5:
                watch.append(value)
            assert value == watch[5], (f"{self.name}: read of 0x{address:03X} at {record[0]} "
                                       f"changes within its access ({watch[5]:08X} to {value:08X} at {edge})")
            if edge == last:
                if isinstance(expect, tuple):
                    assert value & expect[0] == expect[1], \
                        (f"{self.name}: read 0x{address:03X} at {record[0]} gives 0x{value:08X}, "
                         f"bits 0x{expect[0]:X} should be 0x{expect[1]:X}")
                else:
                    assert expect is None or value == expect, \
                        f"{self.name}: read 0x{address:03X} at {record[0]} gives 0x{value:08X}, not 0x{expect:08X}"
                record[4] = (address << 32) | value
                self.watches.remove(watch)

    def restart_demodulator(self):
        self.pending.clear()
        self.last_error_edge = None
        self.fresh = set()
        self.channel.restart()

    def idle_until(self, clock):
        while self.clock < clock:
            self.pending.pop(self.clock, None)
            self.step()

    # DEMODULATOR

    def demodulate(self, edge, sample, value):
        sources = [sample - self.align[pol] - lag for pol in "hv" for lag in range(4)]
        if not all(source in self.fresh for source in sources):
            return
        error = self.channel.error(sample, value) if self.forced_error is None else self.forced_error
        error_edge = edge + 8 * self.err_delay + self.err_phase
        if self.last_error_edge is not None and error_edge - self.last_error_edge < 8:
            if not self.close_errors:
                return
        self.last_error_edge = error_edge
        self.pending[error_edge] = pack_pair(error[0], error[1], 10)

    def reference(self, index):
        model = self.model
        if index < len(model.x):
            return model.x[index]
        assert index == len(model.x)
        return model.tx_pin

    # TRAFFIC

    def next_slot(self):
        start = max(self.clock, self.quiet_until)
        model = self.model
        if model.frame < 0:
            return start
        edge = model.frame_edge
        return edge + 8 * max(1, math.ceil((start - edge) / 8))

    def traffic(self, frames, last_clocks=8, source=None, start=None):
        for frame in range(frames):
            slot = start if frame == 0 and start is not None else self.next_slot()
            assert slot >= self.clock, f"{self.name}: frame slot {slot} already passed"
            self.idle_until(slot)
            tx_clock = self.tx_phase - 1 if self.tx_phase else 7
            if self.model.frame % 50 == 0:
                self.xpic_snapshots[self.model.frame] = {name: list(taps) for name, taps in self.model.xpic.items()}
            for clock in range(8 if frame < frames - 1 else last_clocks):
                edge = self.clock
                rx = tx = None
                if clock == 0 and self.skip_rx:
                    self.skip_rx -= 1
                elif clock == 0:
                    rx = self.rx_word() if source is None else source()
                if clock == tx_clock:
                    if self.skip_tx:
                        self.skip_tx -= 1
                    else:
                        tx = self.tx_word(len(self.model.x) + (clock == 0))
                err = self.pending.pop(edge, None)
                if err is not None and self.skip_err:
                    self.skip_err -= 1
                    err = None
                self.step(rx, tx, err)

    def rx_word(self):
        frame = self.model.frame + 1
        if self.rx_zero:
            return 0
        if self.rx_source is not None:
            return self.rx_source()
        sample = self.channel.rx_sample(frame, self.align, self.delays, self.reference)
        self.fresh.add(frame)
        return pack_pair(sample[0], sample[1], 12)

    def tx_word(self, index=None):
        if self.tx_source is not None:
            return self.tx_source(index)
        if self.tx_zero:
            return 0
        if self.tx_constant is not None:
            return pack_pair(self.tx_constant, self.tx_constant, 10)
        sample = self.channel.tx_sample()
        return pack_pair(sample[0], sample[1], 10)

    def late_rx(self, clocks):
        """Leave out the rx_in_valid of one slot and send it the given clocks late."""
        slot = self.next_slot()
        self.idle_until(slot)
        tx_clock = self.tx_phase - 1 if self.tx_phase else 7
        for clock in range(clocks + 1):
            tx = self.tx_word() if clock == tx_clock else None
            rx = self.rx_word() if clock == clocks else None
            self.step(rx, tx, self.pending.pop(self.clock, None))

    def early_rx(self, clocks, frames=1):
        """Cut the current frame short by the given clocks, so the next rx_in_valid restarts the frame."""
        self.traffic(frames, start=self.next_slot() - clocks)

    def error_at(self, frame, clock, error):
        """Send an error at the given clock of a frame, counting frames on from the current one in its slots."""
        model = self.model
        edge = model.frame_edge + 8 * (frame - model.frame) + clock - 1
        assert edge >= self.clock, f"{self.name}: error for clock {clock} of frame {frame} already passed"
        self.pending[edge] = pack_pair(error[0], error[1], 10)

    def restart_outputs(self, clock):
        """Check only the timing of the outputs whose data a restart at the given clock of the current frame
        leaves undefined and the design forms otherwise than the model."""
        # A restart at clock 3 delays the output of the frame before past a
        # new load of its H part. One at clock 7 or 8 cuts the sums of the
        # frame's own output. The first product of the next frame takes the
        # cut frame's y with a tap fetched for the old phase, which is a
        # j = 0 tap at clock 7 or 8 and a later tap otherwise. The frames up
        # to three after it take that y through any nonzero tap j.
        cut = self.model.frame
        lags = [lag for lag in (1, 2, 3) if any(self.model.xpic[name][lag] != ZERO for name in PATHS)]
        if clock == 3:
            self.undefined.add(cut - 1)
        if clock >= 7:
            self.undefined.add(cut)
        if clock >= 7 or lags:
            self.undefined.add(cut + 1)
        self.undefined.update(cut + lag for lag in lags)

    def ignored_traffic(self, frames, source):
        for _ in range(frames):
            for clock in range(8):
                rx = source.getrandbits(48) if clock == 0 else None
                tx = source.getrandbits(40) if clock == 3 else None
                err = source.getrandbits(40) if clock == 5 else None
                self.step(rx, tx, err)

    # APB

    def apb_slot(self, clock=None):
        if clock is None:
            clock = max(self.clock, self.apb_next)
        assert clock >= self.clock
        self.apb_next = max(self.apb_next, clock + APB_SLOT)
        return clock

    def write(self, address, data, ordered=True, clock=None):
        clock = self.apb_slot(clock)
        self.add(clock, 0x20, (address << 32) | data)
        if self.model is not None:
            self.model.apb_write(clock + APB_LAND, address, data)
        if ordered:
            self.quiet_until = max(self.quiet_until, clock + APB_SLOT)

    def read(self, address, expect=None, clock=None):
        clock = self.apb_slot(clock)
        record = self.add(clock, 0x21, address << 32)
        self.watches.append([record, address, expect, clock + READ_WINDOW[0], clock + READ_WINDOW[1]])

    def read_error(self, address, clock=None):
        clock = self.apb_slot(clock)
        self.add(clock, 0x22, address << 32)

    def read_either(self, address, first, second, clock=None):
        """A read that may give either of two values, each of 16 bits at most."""
        clock = self.apb_slot(clock)
        self.add(clock, 0x23, (address << 32) | (first << 16) | second)

    @staticmethod
    def reset_in_cycle_word(write, address, cycle, length, value):
        return (write << 47) | (address << 32) | (cycle << 28) | (length << 16) | value

    def apb_reset_in_cycle(self, address, cycle, cycles, data=None):
        """An access, a write if data is given, with presetn falling in the given cycle of it. The write
        lands or not, so the model leaves it out and the register must not act on the streams before
        it is written again."""
        clock = self.apb_slot()
        self.add(clock, 0x33, self.reset_in_cycle_word(data is not None, address, cycle, cycles, data or 0))
        self.apb_next = clock + APB_SLOT + math.ceil(cycles * PCLK_NS / CLK_NS)

    def core_reset_in_cycle(self, address, cycle, length, data=None, expect=0):
        """An access, a write if data is given, with rst_n falling in the given cycle of it, for length
        clocks. A read that completes as rst_n falls must give expect. The bench places the fall
        somewhere in the slot, so the core must be idle with no frame running. The model is reset from
        the slot's clock and released once the latest fall has ended."""
        assert self.model is not None and self.model.frame < 0, f"{self.name}: rst_n in an access needs an idle core"
        clock = self.apb_slot()
        assert clock >= self.quiet_until
        value = data if data is not None else expect
        self.add(clock, 0x34, self.reset_in_cycle_word(data is not None, address, cycle, length, value))
        self.idle_until(clock)
        self.epochs.append(self.model)
        self.model = None
        self.reset_release = clock + APB_SLOT + length
        self.apb_next = self.reset_release + CORE_SETTLE

    def apb_reset_in_access(self, cycles):
        """Drop presetn in the access phase of an ID read; pready must fall with it."""
        clock = self.apb_slot()
        self.add(clock, 0x32, cycles)
        self.apb_next = clock + APB_SLOT + math.ceil(cycles * PCLK_NS / CLK_NS)

    def apb_reset(self, cycles, clock=None):
        """Pulse presetn and return the clock from which an access starts in the first pclk cycles after it."""
        clock = self.clock if clock is None else clock
        self.add(clock, 0x31, cycles)
        return clock + math.ceil(cycles * PCLK_NS / CLK_NS) + 1

    def core_reset(self, length):
        edge = self.clock
        assert edge >= self.quiet_until
        self.add(edge, 0x30, length)
        self.epochs.append(self.model)
        self.model = None
        self.reset_release = edge + length

    def capture_check(self, first_frame, count):
        clock = self.apb_slot()
        self.idle_until(clock)
        self.add(clock, 0x40, count)
        model = self.model
        for frame in range(first_frame, first_frame + count):
            y_h, y_v = model.y[frame]
            self.add(clock, 0x41, pack_pair(y_h, y_v, 12))
        self.apb_next = clock + 520 * APB_SLOT

    def finish(self):
        end = max(self.clock, self.apb_next)
        self.idle_until(end)
        last = max(record[0] for record in self.records if record[3] in OUTPUT_KINDS)
        if end - last < 3:
            end = last + 4
            self.idle_until(end)
        self.add(end, 0xFF)

    # OUTPUT SATURATION

    def xpic_value(self, output, part, current):
        """XPIC sum of one output part before its saturation, for cleaned samples current = (y.H, y.V) of the next frame."""
        model = self.model
        frame = model.frame + 1
        total = ZERO
        for tap in range(4):
            y_h, y_v = current if tap == 0 else model.cleaned(frame - tap)
            weight_h, weight_v = (model.xpic[name][tap] for name in XPIC_OUTPUT_PATHS[output])
            total = cadd(total, cadd(cmul(weight_h, y_h), cmul(weight_v, y_v)))
        return rnd(total[part], 14)

    def saturating_word(self, output, part, target):
        """An rx word whose cleaned sample drives one XPIC output part to exactly target before saturation.

        Needs frozen XPIC taps, zero estimates and zero alignment, so that y equals rx."""
        assert all(path.est == ZERO for path in self.model.paths.values()) and self.align == {"h": 0, "v": 0}
        parts = [0, 0, 0, 0]

        def value(candidate):
            return self.xpic_value(output, part, ((candidate[0], candidate[1]), (candidate[2], candidate[3])))

        # Gain of each rx part on the target, then the smallest rx that reaches it
        base = value(parts)
        gains = []
        for index in range(4):
            probe = list(parts)
            probe[index] = 1024
            gains.append((value(probe) - base) / 1024.0)
        free = list(range(4))
        for _ in range(4):
            need = target - value(parts)
            norm = sum(gains[index] ** 2 for index in free)
            for index in free:
                parts[index] = sat(parts[index] + round(need * gains[index] / norm), 12)
            pinned = [index for index in free if abs(parts[index]) >= 2047]
            if not pinned:
                break
            free = [index for index in free if index not in pinned]
        for index in sorted(range(4), key=lambda index: -abs(gains[index])):
            for adjust in sorted(range(-8, 9), key=abs):
                candidate = list(parts)
                candidate[index] = sat(candidate[index] + adjust, 12)
                if value(candidate) == target:
                    return pack_pair((candidate[0], candidate[1]), (candidate[2], candidate[3]), 12)
        raise AssertionError(f"{self.name}: XPIC output {output} part {part} cannot reach {target}")

    def leading_word(self, output, part, lag, sign):
        """An rx word at the rails, so that its term of lag samples pushes the output part towards sign."""
        words = []
        for name in XPIC_OUTPUT_PATHS[output]:
            weight = self.model.xpic[name][lag]
            gains = (weight[0], -weight[1]) if part == 0 else (weight[1], weight[0])
            words.append(tuple(2047 if gain * sign >= 0 else -2048 for gain in gains))
        return pack_pair(words[0], words[1], 12)

    def saturation_sweep(self, targets):
        # The three frames before each target take the rails, so that the
        # past terms help when the taps' gain is below one.
        checks = []
        for output in "hv":
            for part in range(2):
                for target in targets:
                    sign = 1 if target > 0 else -1
                    for lag in (3, 2, 1):
                        self.traffic(1, source=lambda: self.leading_word(output, part, lag, sign))
                    self.traffic(1, source=lambda: self.saturating_word(output, part, target))
                    checks.append((self.model.frame, output, part, target))
        self.traffic(2)
        for frame, output, part, target in checks:
            result = self.model.rx_out[frame]["hv".index(output)][part]
            assert result == sat(target, 12), f"{self.name}: rx_out {result} for XPIC sum {target}"

    # ESTIMATE ROUNDING

    def filter_sum(self, path, index, sample):
        """Exact filter sum of a path whose tap 0 takes reference index, with sample in its polarization there."""
        pol = 0 if path[0] == "h" else 1
        coef = self.model.paths[path].coef
        total = cmul(coef[0], sample)
        for tap in range(1, self.taps):
            source = index - tap
            if source >= 0:
                total = cadd(total, cmul(coef[tap], self.reference(source)[pol]))
        return total

    def rounding_sample(self, path, index, part, residue):
        """A reference sample that leaves the path's filter sum at residue modulo 2**20 once the rounding
        constant is added, or None if no 10-bit sample does."""
        modulus = 1 << 20
        rest = self.filter_sum(path, index, ZERO)[part]
        c_i, c_q = self.model.paths[path].coef[0]
        # The sum is rest + a * free + b * solved.
        a, b = (c_i, -c_q) if part == 0 else (c_q, c_i)
        b %= modulus
        zeros = (b & -b).bit_length() - 1 if b else 20
        period = modulus >> zeros
        inverse = pow(b >> zeros, -1, period) if b else 0
        for free in sorted(range(-512, 512), key=abs):
            need = (residue - (1 << 19) - rest - a * free) % modulus
            if need % (1 << zeros):
                continue
            solved = (need >> zeros) * inverse % period
            solved = (solved + 512) % period - 512
            if solved > 511:
                continue
            return (free, solved)
        return None

    def rounding_sweep(self, residues):
        # Each target takes the first frame whose new reference can put the
        # sum exactly there; the other polarization carries a plain sample.
        targets = [(path, part, residue) for residue in residues for path in PATHS for part in range(2)]
        hits = []

        def source(index):
            sample = self.channel.tx_sample()
            path, part, residue = targets[0]
            chosen = self.rounding_sample(path, index, part, residue)
            if chosen is None:
                return pack_pair(sample[0], sample[1], 10)
            targets.pop(0)
            hits.append((index, path, part, residue, self.filter_sum(path, index, chosen)[part]))
            if path[0] == "h":
                return pack_pair(chosen, sample[1], 10)
            return pack_pair(sample[0], chosen, 10)

        self.tx_source = source
        while targets:
            self.traffic(1)
        self.tx_source = None
        self.traffic(max(self.delays.values()) + 4)
        for index, path, part, residue, total in hits:
            sample = index + self.delays[path]
            estimate = self.model.estimates[sample][PATHS.index(path)][part]
            assert (total + (1 << 19)) % (1 << 20) == residue and estimate == rnd(total, 20), \
                f"{self.name}: estimate {estimate} of {path} for sum {total}"
            output = self.model.rx_out[sample][0 if path in XPIC_OUTPUT_PATHS["h"] else 1][part]
            assert abs(output) < 2047, f"{self.name}: rx_out {output} saturated at a rounding target"

    # CONFIGURATION

    def configure(self, adapt=1, step=3, xpic_adapt=1, xpic_step=9):
        for path in PATHS:
            self.write(window(path, 0x01), self.delay_registers[path])
            self.write(window(path, 0x02), self.err_delay)
            self.write(window(path, 0x03), step)
            self.write(window(path, 0x00), adapt)
        self.write(0x008, self.align["h"])
        self.write(0x00C, self.align["v"])
        self.write(0x010, self.err_delay)
        self.write(0x014, xpic_step)
        self.write(0x004, xpic_adapt)

    def set_delays(self, delays):
        self.delay_registers = dict(delays)
        self.delays = {path: clamp(delays[path], self.taps) for path in PATHS}

    def read_coefficients(self):
        for path in PATHS:
            for address in range(0x10, 0x10 + 2 * self.taps):
                self.read(window(path, address))
        for address in range(0x100, 0x180, 4):
            self.read(address)

    def apb_wait(self):
        """Run traffic until every APB access so far has completed."""
        while self.clock < self.apb_next:
            self.traffic(1)

    def status_bits(self, expected, bits, address=0x018):
        """Read a status register; the model gives the value, of which the given bits must be as expected."""
        self.read(address, (bits, expected))

    def clear_status(self, bits, address=0x018):
        self.write(address, bits, ordered=False)

    def read_status(self):
        self.read(0x018)
        for path in PATHS:
            self.read(window(path, 0x04))

    def stop_traffic(self, settle=32):
        self.idle_until(self.clock + settle)


# RUNS

def workload(taps, trace):
    run = Run("workload", taps, seed=11, trace_frames=trace)
    run.tx_phase = 5
    run.err_phase = 3
    run.err_delay = 4
    run.set_delays({path: 6 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(3000)
    run.stop_traffic()
    run.read_coefficients()
    run.read_status()
    run.read(0x004)
    run.finish()
    return run


def phases(taps, trace):
    run = Run("phases", taps, seed=21, trace_frames=trace)
    run.err_delay = 3
    run.set_delays({path: 4 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.read(0x018, 0)
    for pair in range(64):
        run.tx_phase = pair % 8
        run.err_phase = (pair // 8 + 3 * (pair % 8)) % 8 + 1
        run.traffic(20)
    run.stop_traffic()
    run.read_status()
    run.read_coefficients()
    run.finish()
    return run


def delays(taps, trace):
    run = Run("delays", taps, seed=31, trace_frames=trace)
    limit = clamp(255, taps)
    run.align = {"h": 0xC5, "v": 0x3A}
    run.err_delay = 7
    run.err_phase = 6
    run.tx_phase = 2
    run.set_delays({"hh": limit, "vv": limit, "hv": limit + 9, "vh": 255})
    run.configure(step=3, xpic_step=9)
    run.traffic(750)
    run.stop_traffic()
    run.read_status()

    # The offsets swap, so every bit of both is set in one half. The frames
    # run on while the writes land, so the alignment memories are first
    # filled with zeros and every offset reads the same.
    run.rx_zero = True
    run.traffic(256)
    run.rx_zero = False
    run.err_delay = 15
    for path in PATHS:
        run.write(window(path, 0x02), 15)
    run.write(0x010, 15)
    run.align = {"h": 0x3A, "v": 0xC5}
    run.write(0x008, run.align["h"])
    run.write(0x00C, run.align["v"])
    run.fresh = set()
    run.traffic(750)
    run.stop_traffic()
    run.read_status()
    for path in PATHS:
        run.read(window(path, 0x01), run.delay_registers[path])
        run.read(window(path, 0x02), 15)
    run.read(0x008, 0x3A)
    run.read(0x00C, 0xC5)
    run.read_coefficients()
    run.finish()
    return run


def rst_core(taps, trace):
    run = Run("rst_core", taps, seed=41, trace_frames=trace)
    run.err_delay = 2
    run.err_phase = 7
    run.tx_phase = 3
    run.set_delays({path: 5 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(400)

    # Reset at clock 7 of a frame, well clear of the rx_out load at clock 4.
    # A read is on its way to the core when rst_n falls and must end with
    # an error.
    run.read_error(0x010, clock=run.clock)
    run.traffic(1, last_clocks=6)
    checks = (0x004, 0x018, 0x100, 0x404, 0x508, 0x6C0, 0x800)
    length = 16 + APB_SLOT * (len(checks) + 2) + 16
    start = run.clock
    run.core_reset(length)
    run.ignored_traffic(2, run.channel.own["h"].random)
    for address in checks:
        run.read_error(address)
    run.read(0x000, CHIP_ID)
    run.idle_until(start + length)

    # The first three edges after release ignore their valids, the fourth takes one
    run.step(rx=pack_pair((301, -402), (-155, 77), 12), tx=pack_pair((250, -130), (-90, 310), 10))
    run.step(rx=pack_pair((-17, 222), (199, -310), 12), err=pack_pair((5, -3), (2, 7), 10))
    run.step(rx=pack_pair((88, -61), (-240, 133), 12), tx=pack_pair((-71, 402), (19, -256), 10))
    run.step(rx=0)
    run.idle_until(run.clock + 16)
    run.read(0x004, 0)
    run.read(window("hh", 0x01), 2)
    run.configure(step=3, xpic_step=9)
    run.read(window("vv", 0x03), 3)
    run.traffic(500)
    run.stop_traffic()
    run.read_status()
    run.read_coefficients()

    # RST_N IN EACH CYCLE OF AN ACCESS
    # A reset stops the frame, and no sample comes until the end, so the
    # core is idle whenever one of these resets falls. Every access ends with
    # pslverr but the two in whose last cycle rst_n falls, and no write lands
    # after the reset.
    run.idle_until(run.apb_next)
    length = 24
    run.core_reset(length)
    run.idle_until(run.clock + length + CORE_SETTLE)
    run.core_reset_in_cycle(window("hh", 0x01), 0, length, data=0x77)
    run.read(window("hh", 0x01), 2)
    run.idle_until(run.apb_next)
    run.core_reset_in_cycle(window("hh", 0x01), 1, length, data=0x77)
    run.read(window("hh", 0x01), 2)
    run.idle_until(run.apb_next)
    run.core_reset_in_cycle(window("vv", 0x03), 2, length, data=5)
    run.read(window("vv", 0x03), 0)
    run.idle_until(run.apb_next)
    run.core_reset_in_cycle(window("vh", 0x01), 4, length)
    run.read(window("vh", 0x01), 2)
    run.idle_until(run.apb_next)
    run.read(window("hv", 0x05), taps)
    run.core_reset_in_cycle(window("hv", 0x01), COMPLETION, length, expect=2)
    run.read(window("hv", 0x01), 2)
    run.idle_until(run.apb_next)
    run.core_reset_in_cycle(0x014, COMPLETION, length, data=7)
    run.read(0x014, 0)
    run.idle_until(run.apb_next)

    # NORMAL TRAFFIC AFTER THEM
    run.configure(step=3, xpic_step=9)
    run.traffic(200)
    run.stop_traffic()
    run.read_status()
    run.finish()
    return run


def registers(taps, trace, leak=False):
    run = Run("leak_registers" if leak else "registers", taps, seed=61, trace_frames=trace, leak=leak)
    ones = 0xFFFFFFFF
    written_ones = {0x06: 0x1F} if leak else {}

    # RESET VALUES
    for address, value in ((0x000, CHIP_ID), (0x004, 0), (0x008, 0), (0x00C, 0), (0x010, 0), (0x014, 0), (0x018, 0)):
        run.read(address, value)
    for address in range(0x100, 0x180, 4):
        run.read(address, 0x4000 if address in (0x100, 0x160) else 0)
    for path in PATHS:
        for address, value in ((0x00, 0), (0x01, 2), (0x02, 0), (0x03, 0), (0x04, 0), (0x05, taps)):
            run.read(window(path, address), value)
        for address in range(0x06, 0x40):
            run.read(window(path, address), 0)

    # TOP FIELDS
    run.write(0x004, 3)
    run.read(0x004, 1)
    run.write(0x004, 0)
    run.read(0x004, 0)
    for address, mask, pattern in ((0x008, 0xFF, 0xA5), (0x00C, 0xFF, 0x5A), (0x010, 0xF, 0x6), (0x014, 0xF, 0x9)):
        run.write(address, ones)
        run.read(address, mask)
        run.write(address, pattern)
        run.read(address, pattern)
        run.write(address, 0)
        run.read(address, 0)
    run.write(0x018, ones)
    run.read(0x018, 0)
    run.write(0x000, ones)
    run.read(0x000, CHIP_ID)
    run.write(0x100, 0x1234)
    run.read(0x100, 0x4000)
    run.write(0x13C, ones)
    run.read(0x13C, 0)
    for address in (0x01C, 0x020, 0x0FC, 0x180, 0x1FC, 0x200, 0x3FC):
        run.write(address, ones)
        run.read(address, 0)

    # PARTITION FIELDS
    for path in PATHS:
        run.write(window(path, 0x00), ones)
        run.read(window(path, 0x00), 1)
        run.write(window(path, 0x00), 0)
        run.read(window(path, 0x00), 0)
        run.write(window(path, 0x01), ones)
        run.read(window(path, 0x01), 0xFF)
        run.read(window(path, 0x04), 1)
        run.write(window(path, 0x01), 0x5A)
        run.write(window(path, 0x04), 1)
        run.read(window(path, 0x04), 0)
        run.write(window(path, 0x01), 0)
        run.read(window(path, 0x04), 1)
        run.write(window(path, 0x01), 2)
        run.read(window(path, 0x01), 2)
        run.write(window(path, 0x04), ones)
        run.read(window(path, 0x04), 0)
        for address, mask, pattern in ((0x02, 0xF, 0x9), (0x03, 0xF, 0x6)):
            run.write(window(path, address), ones)
            run.read(window(path, address), mask)
            run.write(window(path, address), pattern)
            run.read(window(path, address), pattern)
            run.write(window(path, address), 0)
        run.write(window(path, 0x05), ones)
        run.read(window(path, 0x05), taps)
        for address in range(0x06, 0x10):
            run.write(window(path, address), ones)
        for address in range(0x06, 0x10):
            run.read(window(path, address), written_ones.get(address, 0))
        run.write(window(path, 0x10), ones)
        run.read(window(path, 0x10), 0)

    # ADAPTED COEFFICIENTS
    run.err_delay = 2
    run.err_phase = 4
    run.tx_phase = 7
    run.set_delays({path: 3 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(300)
    run.tx_zero = True
    run.traffic(16 + taps)
    run.rx_zero = True
    run.traffic(16)
    run.stop_traffic()
    run.read_coefficients()

    # OUTPUT SATURATION
    # The XPIC taps stand still without errors and the estimates are zero,
    # so each frame can put one rx_out part exactly on, next to or over a
    # rail.
    run.saturation_sweep((2045, 2046, 2047, 2048, 2049, 2100, -2046, -2047, -2048, -2049, -2050, -2100))
    run.stop_traffic()

    # COEFFICIENT SATURATION
    # A constant reference and a constant error at the rails push every
    # coefficient one way with STEP 0, so the coefficients, the estimates
    # and the cleaned samples run into their limits, and then the other way.
    for path in PATHS:
        run.write(window(path, 0x03), 0)
    run.tx_zero = False
    run.rx_zero = False
    run.tx_constant = (480, 0)
    run.forced_error = ((511, -512), (511, -512))
    run.traffic(200)
    run.forced_error = ((-512, 511), (-512, 511))
    run.traffic(400)
    run.forced_error = None
    run.tx_constant = None
    run.tx_zero = True
    run.traffic(16 + taps)
    run.rx_zero = True
    run.traffic(16)
    run.stop_traffic()
    for path in PATHS:
        run.read(window(path, 0x10))
        run.read(window(path, 0x13))

    # CLEAR
    for path in PATHS:
        run.write(window(path, 0x00), 2)
    run.write(0x004, 2)
    for path in PATHS:
        for address in (0x10, 0x11, 0x10 + 2 * taps - 1):
            run.read(window(path, address), 0)
        run.read(window(path, 0x00), 0)
    for address in range(0x100, 0x180, 4):
        run.read(address, 0x4000 if address in (0x100, 0x160) else 0)
    run.read_status()

    # ESTIMATE ROUNDING
    # Adapted taps are frozen, rx is zero and the XPIC stays the identity, so
    # rx_out is the negated sum of two estimates. Each path and part has its
    # filter sum put on the rounding point of rnd(., 20) and one below it,
    # twice over.
    run.tx_zero = False
    run.rx_zero = False
    for path in PATHS:
        run.write(window(path, 0x03), 3)
        run.write(window(path, 0x00), 1)
    run.traffic(60)
    for path in PATHS:
        run.write(window(path, 0x00), 0)
    run.rx_zero = True
    run.rounding_sweep((0, (1 << 20) - 1, 0, (1 << 20) - 1))
    run.finish()
    return run


def rst_apb(taps, trace):
    run = Run("rst_apb", taps, seed=51, trace_frames=trace)
    run.err_delay = 5
    run.err_phase = 2
    run.tx_phase = 6
    run.set_delays({path: 3 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(300)

    # PRESETN ALONE
    start = run.apb_reset(4)
    run.read(0x004, 1, clock=start)
    run.traffic(300)

    # PRESETN DURING AND JUST AFTER A WRITE OF THE HELD VALUE
    clock = run.clock
    run.write(window("hh", 0x01), 3, ordered=False, clock=clock)
    start = run.apb_reset(3, clock=clock + 8)
    run.read(window("hh", 0x01), 3, clock=start)
    run.traffic(100)
    clock = run.clock
    run.write(0x014, 9, ordered=False, clock=clock)
    start = run.apb_reset(2, clock=clock + 44)
    run.read(0x014, 9, clock=start)
    run.traffic(100)

    # PRESETN IN THE ACCESS PHASE OF AN ID READ
    run.apb_reset_in_access(3)
    run.read(0x014, 9)
    run.traffic(100)

    # PRESETN IN EACH CYCLE OF A WRITE
    # The error stream pauses, so no update uses the step values written
    # here, and each is written back before the errors return. A partition
    # read goes ahead of each write, so a write mixed with it would show in
    # one of the registers read at the end.
    run.skip_err = 1 << 20
    hh_step = window("hh", 0x03)
    for cycle, address, earlier, written in ((0, 0x014, 9, 6), (1, 0x014, 9, 6), (2, hh_step, 3, 5),
                                             (3, 0x014, 9, 6), (COMPLETION, hh_step, 3, 5)):
        run.read(window("hv", 0x01), 3)
        run.apb_reset_in_cycle(address, cycle, 2, data=written)
        run.read_either(address, earlier, written)
        run.write(address, earlier, ordered=False)
        run.read(address, earlier)
    run.read(window("vv", 0x02), 5)
    run.apb_reset_in_cycle(window("vv", 0x01), COMPLETION, 2)
    run.read(window("vv", 0x01), 3)
    run.apb_wait()
    run.skip_err = 0
    run.traffic(100)

    # CONFIGURATION UNCHANGED
    for path in PATHS:
        for address, value in ((0x00, 1), (0x01, 3), (0x02, 5), (0x03, 3)):
            run.read(window(path, address), value)
    for address, value in ((0x004, 1), (0x008, 0), (0x00C, 0), (0x010, 5), (0x014, 9)):
        run.read(address, value)
    run.traffic(300)
    run.stop_traffic()
    run.read_status()
    run.read_coefficients()
    run.finish()
    return run


def capture(taps, trace):
    run = Run("capture", taps, seed=71, trace_frames=trace)
    run.err_delay = 1
    run.err_phase = 8
    run.tx_phase = 4
    run.set_delays({path: 7 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(300)

    # ARM IN TRAFFIC
    model = run.model
    armed = run.clock
    first = model.frame if model.frame_edge + 6 > armed else model.frame + 1
    run.write(0x004, 5, ordered=False, clock=armed)
    run.read(0x004, 5)
    run.read(0x018, 0)
    run.traffic(340)
    run.stop_traffic()
    run.read(0x004, 1)
    run.capture_check(first, 256 + 16)
    run.read(0x018, CAPTURE_DONE | RX_STREAM | TX_STREAM | ERR_STREAM)

    # ARM AGAIN, AND A CAPTURE WRITE IN THE RUNNING CAPTURE
    # Arming clears CAPTURE_DONE. The second write, 100 frames in, must be
    # ignored; taken as an arm, it would start the capture again at word 0.
    run.idle_until(run.apb_next)
    run.traffic(20)
    run.write(0x018, RX_STREAM | TX_STREAM | ERR_STREAM, ordered=False)
    run.apb_wait()
    model = run.model
    armed = run.clock
    first = model.frame if model.frame_edge + 6 > armed else model.frame + 1
    run.write(0x004, 5, ordered=False, clock=armed)
    run.read(0x018, 0)
    run.traffic(100)
    run.write(0x004, 5, ordered=False)
    run.read(0x004, 5)
    run.read(0x018, 0)
    run.traffic(240)
    run.stop_traffic()
    run.read(0x004, 1)
    run.capture_check(first, 256 + 16)
    run.read(0x018, CAPTURE_DONE | RX_STREAM | TX_STREAM | ERR_STREAM)
    run.write(0x018, CAPTURE_DONE, ordered=False)
    run.read(0x018, RX_STREAM | TX_STREAM | ERR_STREAM)
    run.finish()
    return run


def streams(taps, trace):
    run = Run("streams", taps, seed=81, trace_frames=trace)
    run.err_delay = 3
    run.err_phase = 2
    run.tx_phase = 2
    run.set_delays({path: 4 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.read(0x018, 0)
    run.idle_until(run.apb_next)

    # RESTART AT THE FIRST FRAME
    # The second valid comes 7 clocks after the first. Only frames from 1 on
    # load an estimate, so no estimate comes on the old phase.
    run.tx_zero = True
    run.rx_zero = True
    run.traffic(1, last_clocks=7)
    run.early_rx(1)

    # BANKS BECOME VALID
    # A bank is valid from frame D + E + TAPS - 1. E is 1 from reset until
    # the first error, of sample TAPS at phase 2, lands after cycle 2 of
    # frame TAPS + 4 with E = 3. That frame's bank was read and found valid
    # with E = 1, so the error of the next frame sets ERR_PHASE.
    run.traffic(taps - 5)
    run.rx_zero = False
    run.traffic(24)
    run.status_bits(RX_STREAM, RX_STREAM | EST_SLOT)
    for path in PATHS:
        run.status_bits(REF_STREAM | ERR_PHASE, REF_STREAM | ERR_PHASE, window(path, 0x04))
    run.tx_zero = False
    run.traffic(40)
    run.err_phase = 5
    run.traffic(40)

    # UNWRITTEN WORDS
    # With the history not yet full, a long bulk delay makes the filter read
    # words never written since reset, which must read zero under adapted
    # coefficients. The reference is zero meanwhile, so the estimate is zero
    # whenever the delay writes land.
    run.tx_zero = True
    run.traffic(16 + taps)
    for path in PATHS:
        run.write(window(path, 0x01), 200)
    run.traffic(24)
    for path in PATHS:
        run.write(window(path, 0x01), 4)
    run.traffic(16 + taps)
    run.tx_zero = False
    run.traffic(40)
    for path in PATHS:
        run.clear_status(0x7, window(path, 0x04))
    run.clear_status(0x1F)
    run.read(0x018, 0)
    run.apb_wait()
    run.traffic(200)

    # MISSING TX REFERENCE
    run.skip_tx = 1
    run.traffic(20)
    run.read(0x018, TX_STREAM)
    run.read(window("hh", 0x04), 0)
    run.write(0x018, TX_STREAM, ordered=False)
    run.read(0x018, 0)
    run.traffic(60)

    # EARLY ERROR
    run.err_phase = 3
    run.close_errors = True
    run.traffic(1)
    run.close_errors = False
    run.traffic(20)
    run.read(0x018, ERR_STREAM)
    for path in PATHS:
        run.read(window(path, 0x04), ERR_PHASE)
    for path in PATHS:
        run.write(window(path, 0x04), ERR_PHASE, ordered=False)
    run.write(0x018, ERR_STREAM, ordered=False)
    run.read(window("hv", 0x04), 0)
    run.read(0x018, 0)
    run.traffic(120)

    # STREAM SPACING
    # Gaps of 9, 7 and 16 clocks and a pause each set the stream's bit. The
    # valids in between come exactly 8 clocks apart and must set nothing.
    def spacing(bit, frames=4):
        run.traffic(frames)
        run.status_bits(bit, bit)
        run.clear_status(0x1F)
        run.status_bits(0, bit)
        run.apb_wait()

    run.tx_phase = 3
    spacing(TX_STREAM)
    run.tx_phase = 2
    spacing(TX_STREAM)
    run.skip_tx = 1
    spacing(TX_STREAM)
    run.skip_tx = 40
    spacing(TX_STREAM, frames=12)
    spacing(TX_STREAM)

    run.err_phase = 6
    spacing(ERR_STREAM)
    run.err_phase = 5
    run.close_errors = True
    run.traffic(1)
    run.close_errors = False
    spacing(ERR_STREAM)
    run.skip_err = 1
    spacing(ERR_STREAM)
    run.skip_err = 40
    spacing(ERR_STREAM, frames=12)
    spacing(ERR_STREAM)

    run.skip_rx = 1
    spacing(RX_STREAM, frames=12)
    run.skip_rx = 40
    spacing(RX_STREAM, frames=12)
    spacing(RX_STREAM, frames=12)
    for path in PATHS:
        run.clear_status(ERR_PHASE, window(path, 0x04))
    run.traffic(60)

    # LATE AND EARLY RX SAMPLES
    # Every pipeline holds zeros around a restart, because the outputs and
    # updates of the samples in flight at a restart are not defined.
    run.tx_zero = True
    run.traffic(16 + taps)
    run.rx_zero = True
    run.traffic(8)
    run.late_rx(5)
    run.traffic(12)
    run.status_bits(RX_STREAM, RX_STREAM | EST_SLOT)
    run.write(0x018, EST_SLOT, ordered=False)
    run.read(0x018, RX_STREAM | TX_STREAM | ERR_STREAM)
    for path in PATHS:
        run.read(window(path, 0x04), REF_STREAM)
    run.traffic(12)
    run.clear_status(0x1F)
    run.apb_wait()
    run.late_rx(1)
    spacing(RX_STREAM, frames=12)
    run.traffic(1, last_clocks=7)
    run.early_rx(1)
    spacing(RX_STREAM | EST_SLOT, frames=12)
    run.traffic(12)
    run.tx_zero = False
    run.traffic(24)
    run.rx_zero = False
    run.traffic(250)
    run.stop_traffic()
    run.read_status()
    run.read_coefficients()
    run.finish()
    return run


def restarts(taps, trace):
    run = Run("restarts", taps, seed=91, trace_frames=trace)
    source = random.Random(91)

    def samples(bound):
        def received():
            parts = [source.randint(-bound, bound - 1) for _ in range(4)]
            return pack_pair((parts[0], parts[1]), (parts[2], parts[3]), 12)
        return received

    # The partitions keep their zero coefficients and the XPIC starts as the
    # identity, so rx_out carries the aligned sample. The samples are not the
    # channel's, so the demodulator sends no errors and every error is placed
    # by the case.
    run.rx_source = samples(2048)
    run.tx_zero = True

    # ALIGNMENT ACROSS RESTARTS
    # Restarts at clock 2 of frame 40, at clock 3, at clock 2 of a frame
    # without its valid, and at clock 8. Each is followed by more frames
    # than the offset, so that the sample in flight comes out as well.
    run.align = {"h": 40, "v": 40}
    run.write(0x008, 40)
    run.write(0x00C, 40)
    run.traffic(40)
    run.traffic(1, last_clocks=1)
    run.early_rx(7, frames=44)

    run.traffic(1, last_clocks=2)
    run.restart_outputs(3)
    run.early_rx(6, frames=44)

    run.late_rx(1)
    run.traffic(44)

    run.traffic(1, last_clocks=7)
    run.restart_outputs(8)
    run.early_rx(1, frames=44)
    run.stop_traffic()
    run.read_status()
    run.idle_until(run.apb_next)

    # Reset at clock 7 of a frame, clear of the rx_out load at clock 4
    run.traffic(1, last_clocks=6)
    length = 16
    run.core_reset(length)
    run.idle_until(run.clock + length + 16)

    # XPIC HISTORY ACROSS A RESTART AT CLOCK 3
    # Frame 30 is cut at clock 3. The first error after reset (g = 0) is
    # sampled at clock 5 of frame 33 and belongs to sample 26. The next three
    # (g = 1 to 3) reach back to samples 26 to 28, so every regressor comes
    # from before the restart and none is the sample cut short. Samples at
    # half the full scale keep most outputs off the rails once the taps have
    # moved.
    run.rx_source = samples(1024)
    run.err_delay = 6
    run.write(0x010, 6)
    run.write(0x004, 1)
    run.traffic(30)
    run.traffic(1, last_clocks=2)
    run.restart_outputs(3)
    run.early_rx(6)

    run.error_at(33, 5, ((4, -3), (-2, 5)))
    run.error_at(35, 3, ((-3, 2), (1, 4)))
    run.error_at(36, 5, ((2, 5), (-4, -1)))
    run.error_at(38, 5, ((-5, -2), (3, -3)))
    run.traffic(14)
    run.stop_traffic()
    for address in range(0x100, 0x180, 4):
        run.read(address)
    run.read_status()
    run.apb_wait()

    # XPIC PAST TERMS ACROSS A RESTART AT CLOCK 5
    # After a clear, four errors set taps j = 0, 1 and 3, and the third one
    # is zero, so j = 2 stays zero. The second frame after the restart then
    # does not depend on the sample cut short and is checked. The received
    # samples are zero while the clear lands, because the case cannot place
    # its landing clock against the outputs.
    run.rx_zero = True
    run.traffic(4)
    run.write(0x004, 3)
    run.rx_zero = False
    run.traffic(12)
    base = run.model.frame
    run.error_at(base + 2, 6, ((2, -1), (1, 2)))
    run.error_at(base + 3, 6, ((-3, 1), (2, 2)))
    run.error_at(base + 4, 6, ((0, 0), (0, 0)))
    run.error_at(base + 5, 6, ((1, 3), (-2, 1)))
    run.traffic(12)
    taps = run.model.xpic
    assert all(taps[name][2] == ZERO for name in PATHS) and all(taps[name][3] != ZERO for name in PATHS)
    run.traffic(1, last_clocks=4)
    run.restart_outputs(5)
    run.early_rx(4, frames=12)
    run.stop_traffic()
    for address in range(0x100, 0x180, 4):
        run.read(address)
    run.read_status()
    run.finish()
    return run


RUNS = {
    "workload": workload,
    "phases": phases,
    "delays": delays,
    "rst_core": rst_core,
    "rst_apb": rst_apb,
    "registers": registers,
    "capture": capture,
    "streams": streams,
    "restarts": restarts,
}


def toggle_report(run):
    """How many bits of the TX and RX words are seen both low and high."""
    parts = []
    for kind, name, width in ((0x01, "tx_ref_data", 40), (0x02, "rx_in_data", 48)):
        ones = 0
        zeros = 0
        for record in run.records:
            if record[3] == kind:
                ones |= record[4]
                zeros |= ~record[4]
        toggled = bin(ones & zeros & ((1 << width) - 1)).count("1")
        parts.append(f"{name} bits toggled {toggled} of {width}")
    return ", ".join(parts)


# COMMAND LINE

def frame_list(text):
    frames = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        frames.extend(range(int(first), int(last or first) + 1))
    return frames


def main():
    parser = argparse.ArgumentParser(description="Write or check the Proxima-SIC case files.")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases and fail on a difference")
    parser.add_argument("--taps", type=int, default=12, choices=(12, 16, 20, 24))
    parser.add_argument("--out", help="case directory (default tests/cases, or build/model/taps_N)")
    parser.add_argument("--only", help="comma-separated runs")
    parser.add_argument("--dump", metavar="FRAMES", help="write internal values of these frames (e.g. 100-104,2990) to build/model/")
    arguments = parser.parse_args()

    names = arguments.only.split(",") if arguments.only else list(RUNS)
    directory = arguments.out
    if directory is None:
        directory = CASE_DIR if arguments.taps == 12 else os.path.join(DUMP_DIR, f"taps_{arguments.taps}")
    trace = frame_list(arguments.dump) if arguments.dump else None
    failures = 0
    for name in names:
        run = RUNS[name](arguments.taps, trace)
        text = run.text()
        path = os.path.join(directory, f"{name}.hex")
        samples = sum(1 for record in run.records if record[3] == 0x02)
        outputs = sum(1 for record in run.records if record[3] == 0x10)
        summary = (f"{name}: {samples} rx samples, {outputs} rx_out checks, {run.clock} clocks, "
                   f"{len(text) // 21} records, {len(text)} bytes")
        if arguments.check:
            try:
                with open(path) as case:
                    stored = case.read()
            except OSError as error:
                print(f"FAIL {name}: {error}")
                failures += 1
                continue
            if stored != text:
                stored_lines = stored.splitlines()
                new_lines = text.splitlines()
                first = next((index for index, pair in enumerate(zip(stored_lines, new_lines)) if pair[0] != pair[1]),
                             min(len(stored_lines), len(new_lines)))
                print(f"FAIL {name}: differs from {path} at record {first + 1}")
                failures += 1
            else:
                print(f"ok {summary}")
        else:
            os.makedirs(directory, exist_ok=True)
            with open(path, "w") as case:
                case.write(text)
            print(summary)
        if run.channel.clipped:
            print(f"  {run.channel.clipped} received samples clipped to 12 bits")
        print("  " + toggle_report(run))
        if name in ("workload", "delays", "phases"):
            _, lines = residual_report(run, 250 if name == "workload" else 150)
            for line in lines:
                print("  " + line)
        if trace is not None:
            os.makedirs(DUMP_DIR, exist_ok=True)
            run.trace.write(os.path.join(DUMP_DIR, f"{name}.dump"), run.epochs + [run.model])
    if arguments.check:
        print("cases match" if failures == 0 else f"{failures} case(s) differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
