import math

import numpy

from model.sic_model import PATHS


class Trace:
    """Internal values of chosen frames, for tracing a mismatch against the RTL."""

    def __init__(self, frames):
        self.frames = set(frames)
        self.coefficients = {}
        self.error_lines = []

    def estimate(self, path, frame, est, coefficients):
        if frame in self.frames:
            self.coefficients[(path, frame)] = (est, coefficients)

    def error(self, edge, sample, group, error):
        if sample in self.frames:
            self.error_lines.append(f"error edge {edge} sample {sample} xpic_group {group} "
                                    f"e_h {error[0]} e_v {error[1]}")

    def write(self, path, epochs):
        with open(path, "w") as dump:
            for epoch, top in enumerate(epochs):
                dump.write(f"epoch {epoch}\n")
                for frame in sorted(self.frames):
                    if frame >= len(top.y) or top.y[frame] is None:
                        continue
                    est = dict(zip(PATHS, top.estimates[frame]))
                    dump.write(f"frame {frame} edge {top.frame_edges[frame]} x {top.x[frame]} "
                               f"rx {top.rx[frame]} aligned {top.aligned[frame]}\n")
                    dump.write("  est used " + " ".join(f"{name} {est[name]}" for name in PATHS) + "\n")
                    dump.write(f"  y {top.y[frame]} rx_out {top.rx_out[frame]}\n")
                    for name in PATHS:
                        entry = self.coefficients.get((name, frame))
                        if entry is not None:
                            dump.write(f"  {name} est formed {entry[0]} coef {entry[1]}\n")
            for line in self.error_lines:
                dump.write(line + "\n")


# CONVERGENCE FIGURES

def decibel(power):
    return 10.0 * math.log10(power) if power > 0 else float("-inf")


def cross_polar(snapshots, frame, mix, pol):
    """Cross-polar over copolar response of one XPIC output, from its taps and the remote mix."""
    taps = snapshots[max(key for key in snapshots if key <= frame)]
    weights = {name: numpy.array([complex(*tap) for tap in values]) / 16384.0 for name, values in taps.items()}
    mix_h = numpy.array(mix["h"])
    mix_v = numpy.array(mix["v"])
    if pol == "h":
        cross = numpy.convolve(weights["hh"], mix_h)
        cross[:4] += weights["vh"]
        own = numpy.convolve(weights["vh"], mix_v)
        own[:4] += weights["hh"]
    else:
        cross = numpy.convolve(weights["vv"], mix_v)
        cross[:4] += weights["hv"]
        own = numpy.convolve(weights["hv"], mix_h)
        own[:4] += weights["vv"]
    return decibel(numpy.sum(numpy.abs(cross) ** 2) / numpy.sum(numpy.abs(own) ** 2))


def residual_report(run, window=250):
    """Residual echo and cross-polar power per window of frames, in dB re 1 LSB squared."""
    model = run.model
    channel = run.channel
    lines = [f"xpic start  xpol H {cross_polar(run.xpic_snapshots, 0, channel.cross_mix, 'h'):6.1f} "
             f"V {cross_polar(run.xpic_snapshots, 0, channel.cross_mix, 'v'):6.1f} dBc"]
    rows = []
    total = len(model.rx_out)
    for start in range(0, total - window + 1, window):
        frames = [n for n in range(start, start + window)
                  if model.rx_out[n] is not None and n in channel.echo["h"] and n in channel.echo["v"]
                  and all(n - run.align[pol] - lag in run.fresh for pol in "hv" for lag in range(4))]
        if len(frames) < window // 2:
            continue
        row = {"first": start, "last": start + window - 1}
        for index, pol in enumerate("hv"):
            echo = numpy.array([channel.echo[pol][n] for n in frames])
            if pol == "h":
                est = numpy.array([complex(*model.estimates[n][0]) + complex(*model.estimates[n][2]) for n in frames])
            else:
                est = numpy.array([complex(*model.estimates[n][1]) + complex(*model.estimates[n][3]) for n in frames])
            row[f"echo_{pol}"] = decibel(numpy.mean(numpy.abs(echo) ** 2))
            row[f"residual_{pol}"] = decibel(numpy.mean(numpy.abs(echo - est) ** 2))

            row[f"xpol_{pol}"] = cross_polar(run.xpic_snapshots, start + window, channel.cross_mix, pol)
            output = numpy.array([complex(*model.rx_out[n][index]) for n in frames])
            decision = numpy.array([channel.remote[pol][n] for n in frames])
            row[f"mse_{pol}"] = decibel(numpy.mean(numpy.abs(output - decision) ** 2))
        rows.append(row)
        lines.append(f"frames {row['first']:5d}-{row['last']:5d}"
                     f"  echo H {row['echo_h']:6.1f} V {row['echo_v']:6.1f}"
                     f"  residual echo H {row['residual_h']:6.1f} V {row['residual_v']:6.1f}"
                     f"  xpol H {row['xpol_h']:6.1f} V {row['xpol_v']:6.1f} dBc"
                     f"  error H {row['mse_h']:5.1f} V {row['mse_v']:5.1f}")
    return rows, lines
