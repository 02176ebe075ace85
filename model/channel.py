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
                 tx_unit=120, noise=2.0, echo=ECHO, cross_mix=CROSS_MIX):
        self.remote_draw = constellation(remote_levels, remote_unit)
        self.tx_draw = constellation(tx_levels, tx_unit)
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
        self.own = {pol: Stream(base + 2 + index, self.tx_draw) for index, pol in enumerate("hv")}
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
