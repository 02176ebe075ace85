import cmath
import math
import random

from model.sic_model import ZERO, sat

QAM16 = (-3, -1, 1, 3)
QPSK = (-1, 1)


class Stream:
    """Deterministic symbol or noise sequence, extended on demand."""

    def __init__(self, seed, draw):
        self.random = random.Random(seed)
        self.draw = draw
        self.values = []

    def __getitem__(self, index):
        if index < 0:
            return 0j
        while len(self.values) <= index:
            self.values.append(self.draw(self.random))
        return self.values[index]


def constellation(levels, unit):
    def draw(source):
        return complex(unit * source.choice(levels), unit * source.choice(levels))
    return draw


def gaussian(sigma):
    def draw(source):
        radius = sigma * math.sqrt(-2.0 * math.log(1.0 - source.random()))
        angle = 2.0 * math.pi * source.random()
        return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2.0)
    return draw


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


def root_raised_cosine(rolloff, span):
    """Unit-energy root-raised-cosine taps at one sample per symbol, span symbols each side."""
    taps = []
    for t in range(-span, span + 1):
        if t == 0:
            value = 1.0 - rolloff + 4.0 * rolloff / math.pi
        elif abs(abs(4.0 * rolloff * t) - 1.0) < 1e-9:
            value = rolloff / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * rolloff))
                                                 + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * rolloff)))
        else:
            value = ((math.sin(math.pi * t * (1.0 - rolloff)) + 4.0 * rolloff * t * math.cos(math.pi * t * (1.0 + rolloff)))
                     / (math.pi * t * (1.0 - (4.0 * rolloff * t) ** 2)))
        taps.append(value)
    energy = math.sqrt(sum(tap * tap for tap in taps))
    return [tap / energy for tap in taps]


class ShapedStream:
    """Transmit reference: 16-QAM through the root-raised-cosine shaping filter, one sample per symbol.

    The filter's intersymbol terms make every sample a non-integer mix of
    symbols, so every bit of the 10-bit reference toggles. An oversampled,
    band-limited reference was tried and converged far more slowly (about
    20 dB of echo reduction over the workload instead of about 40)."""

    def __init__(self, seed, levels, rms, rolloff=0.25, span=6):
        self.symbols = Stream(seed, constellation(levels, 1))
        self.taps = root_raised_cosine(rolloff, span)
        power = sum(level * level for level in levels) / len(levels)
        self.gain = rms / math.sqrt(power)
        self.random = self.symbols.random
        self.clipped = 0
        self.values = []

    def __getitem__(self, index):
        while len(self.values) <= index:
            sample = len(self.values)
            total = sum((tap * self.symbols[sample - offset] for offset, tap in enumerate(self.taps)), 0j)
            word = []
            for part in (total.real * self.gain, total.imag * self.gain):
                level = math.floor(part + 0.5)
                if sat(level, 10) != level:
                    self.clipped += 1
                word.append(sat(level, 10))
            self.values.append(complex(*word))
        return self.values[index]


# Default leakage paths: (tap in the partition window, gain) against the
# 10-bit reference, so each partition can cancel its own path.
ECHO = {
    "hh": ((1, polar(0.22, 40)), (2, polar(0.85, -25)), (3, polar(0.30, 160)), (5, polar(0.10, 75))),
    "vv": ((1, polar(0.15, -60)), (2, polar(0.80, 110)), (3, polar(0.35, 20)), (4, polar(0.12, -140))),
    "hv": ((2, polar(0.20, 15)), (3, polar(0.12, -95))),
    "vh": ((1, polar(0.08, 130)), (2, polar(0.22, -35))),
}

# Cross-polar mix of the remote streams, about -20 dB in all
CROSS_MIX = {
    "h": (polar(0.090, 35), polar(0.040, -70)),
    "v": (polar(0.085, -120), polar(0.045, 10)),
}


class Channel:
    """Remote transmitter, leakage paths and the data-aided demodulator."""

    def __init__(self, seed, remote_levels=QAM16, remote_unit=110, tx_levels=QAM16,
                 tx_rms=280, noise=2.0, echo=ECHO, cross_mix=CROSS_MIX):
        self.remote_draw = constellation(remote_levels, remote_unit)
        self.tx_levels = tx_levels
        self.tx_rms = tx_rms
        self.noise_draw = gaussian(noise)
        self.echo_paths = echo
        self.cross_mix = cross_mix
        self.seed = seed
        self.epoch = 0
        self.clipped = 0
        self.build()

    def build(self):
        base = (self.seed * 16 + self.epoch) * 8
        self.remote = {pol: Stream(base + index, self.remote_draw) for index, pol in enumerate("hv")}
        self.own = {pol: ShapedStream(base + 2 + index, self.tx_levels, self.tx_rms) for index, pol in enumerate("hv")}
        self.noise = {pol: Stream(base + 4 + index, self.noise_draw) for index, pol in enumerate("hv")}
        self.echo = {"h": {}, "v": {}}
        self.tx_index = 0

    def restart(self):
        self.epoch += 1
        self.build()

    def tx_sample(self):
        index = self.tx_index
        self.tx_index += 1
        return tuple((int(self.own[pol][index].real), int(self.own[pol][index].imag)) for pol in "hv")

    def decision(self, pol, sample):
        symbol = self.remote[pol][sample]
        return (int(symbol.real), int(symbol.imag))

    def rx_sample(self, frame, align, delays, reference):
        """Received word of one frame. reference(i) gives the retimed x[i] of the design."""
        result = []
        for pol, other in (("h", "v"), ("v", "h")):
            sample = frame + align[pol]
            value = self.remote[pol][sample]
            for lag, gain in enumerate(self.cross_mix[pol]):
                value += gain * self.remote[other][sample - lag]
            echo = 0j
            for path, taps in self.echo_paths.items():
                if path[1] != pol:
                    continue
                source = 0 if path[0] == "h" else 1
                for tap, gain in taps:
                    index = sample - delays[path] - tap
                    assert index <= frame, "leakage path reaches past the current frame"
                    x = reference(index)[source] if index >= 0 else ZERO
                    echo += gain * complex(x[0], x[1])
            self.echo[pol][sample] = echo
            value += echo + self.noise[pol][sample]
            word = []
            for part in (value.real, value.imag):
                level = math.floor(part + 0.5)
                if sat(level, 12) != level:
                    self.clipped += 1
                word.append(sat(level, 12))
            result.append(tuple(word))
        return tuple(result)

    def error(self, sample, rx_out):
        result = []
        for index, pol in enumerate("hv"):
            decision = self.decision(pol, sample)
            result.append(tuple(sat(rx_out[index][part] - decision[part], 10) for part in range(2)))
        return tuple(result)
