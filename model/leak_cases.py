import argparse
import math
import os
import random
import sys

from model.gen_cases import APB_SLOT, CASE_DIR, CORE_READY_CLOCK, Run, registers, window
from model.sic_model import PATHS, pack_pair, rnd, sat

LEAK = 0x06
LEAK_SETTINGS = 32
SATURATED = (1 << 23) - 1
DRIFT_POLE = 0.999
DRIFT_RMS = 400.0
DRIFT_LEAK = 4
DRIFT_FRAMES = 6000
DRIFT_CHECKPOINTS = 2
DRIFT_TRAINING = 3000


def leak_registers(taps, trace):
    return registers(taps, trace, leak=True)


# LEAK ARITHMETIC

def record_leaks(run):
    for path in run.model.paths.values():
        path.leak_log = []


def leak_kinds(run):
    """Which kinds of leak write each path saw, per shift."""
    seen = {}
    for name, path in run.model.paths.items():
        for leak, old, step, new in path.leak_log:
            kinds = seen.setdefault((name, leak), set())
            for part in range(2):
                value = old[part]
                term = rnd(value, leak) if leak else 0
                if value in (SATURATED, -SATURATED - 1):
                    kinds.add("from rail")
                if term:
                    kinds.add("positive" if value > 0 else "negative")
                total = value - term + step[part]
                if leak and sat(total, 24) != total:
                    kinds.add("saturated")
    return seen


def leak_arith(taps, trace):
    run = Run("leak_arith", taps, seed=101, trace_frames=trace, leak=True)
    run.err_delay = 1
    run.err_phase = 5
    run.tx_phase = 2
    run.set_delays({path: 3 for path in PATHS})
    run.configure(step=0, xpic_step=9)
    run.write(0x004, 0)
    run.tx_constant = (480, 0)
    record_leaks(run)

    # Each round clears the taps, drives them to their rails with the leak
    # off, keeps pushing with the leak on, lets them decay under a zero error
    # and reads back the first and last groups. Path p runs shift
    # (round + 8p) mod 32, so each path meets all 32 settings, and the rails
    # swap sides every round. The clear lands under a zero reference, so the
    # estimates do not depend on its landing clock.
    for round_index in range(LEAK_SETTINGS):
        rails = (511, -512) if round_index % 2 == 0 else (-512, 511)
        run.tx_constant = None
        run.tx_zero = True
        run.traffic(16 + taps)
        for path in PATHS:
            run.write(window(path, LEAK), 0)
            run.write(window(path, 0x00), 3)
        run.tx_zero = False
        run.tx_constant = (480, 0)
        run.forced_error = (rails, rails)
        run.traffic(160)
        for index, path in enumerate(PATHS):
            run.write(window(path, LEAK), (round_index + 8 * index) % LEAK_SETTINGS)
        run.traffic(8)
        run.forced_error = ((0, 0), (0, 0))
        run.traffic(12)
        run.stop_traffic()
        for path in PATHS:
            for tap in list(range(3)) + list(range(taps - 3, taps)):
                run.read(window(path, 0x10 + 2 * tap))
                run.read(window(path, 0x11 + 2 * tap))
        run.idle_until(run.apb_next)
    run.forced_error = None
    run.tx_constant = None

    seen = leak_kinds(run)
    for path in PATHS:
        for leak in range(1, LEAK_SETTINGS):
            kinds = seen.get((path, leak), set())
            needed = {"positive", "negative", "from rail"} if leak < 24 else {"from rail"}
            assert needed <= kinds, f"{run.name}: {path} at LEAK {leak} saw only {sorted(kinds)}"
        assert any("saturated" in seen.get((path, leak), set()) for leak in range(6, 24)), \
            f"{run.name}: {path} never saturated with the leak on"
    run.read_status()
    run.finish()
    return run


# LEAK REGISTER

def leak_control(taps, trace):
    run = Run("leak_control", taps, seed=111, trace_frames=trace, leak=True)
    run.err_delay = 2
    run.err_phase = 6
    run.tx_phase = 4
    run.set_delays({path: 5 for path in PATHS})
    run.configure(step=3, xpic_step=9)
    run.traffic(600)
    shifts = {path: 9 + index for index, path in enumerate(PATHS)}

    # WRITE IN TRAFFIC
    # The streams run on, and the errors of the write slots are held back, so
    # that no update meets a write whose landing clock is free.
    clock = run.clock
    for index, path in enumerate(PATHS):
        run.write(window(path, LEAK), shifts[path], ordered=False, clock=clock + index * APB_SLOT)
    run.skip_err = math.ceil(len(PATHS) * APB_SLOT / 8) + 2
    run.traffic(run.skip_err + 2)
    for path in PATHS:
        run.read(window(path, LEAK), shifts[path])
    run.traffic(400)

    # PRESETN ALONE
    start = run.apb_reset(4)
    run.read(window("hh", LEAK), shifts["hh"], clock=start)
    for path in PATHS[1:]:
        run.read(window(path, LEAK), shifts[path])
    run.traffic(400)

    # ADAPT CLEAR
    # Errors keep coming, and the taps must stand still with the leak set.
    run.stop_traffic()
    for path in PATHS:
        run.write(window(path, 0x00), 0)
    run.read_coefficients()
    run.traffic(200)
    run.stop_traffic()
    run.read_coefficients()
    for path in PATHS:
        run.write(window(path, 0x00), 1)
    run.traffic(200)

    # RST_N ALONE
    # The reset falls at clock 7 of a frame, and the first access after it
    # starts as soon as the APB side takes the core as out of reset.
    run.traffic(1, last_clocks=6)
    length = 16 + 2 * APB_SLOT
    start = run.clock
    run.core_reset(length)
    run.ignored_traffic(2, random.Random(7))
    run.read_error(window("vv", LEAK))
    run.idle_until(start + length)
    release = run.clock
    run.idle_until(release + CORE_READY_CLOCK)
    run.read(window("hv", LEAK), 0, clock=release + CORE_READY_CLOCK)
    for path in PATHS:
        run.read(window(path, LEAK), 0)
    run.configure(step=3, xpic_step=9)
    for path in PATHS:
        run.write(window(path, LEAK), shifts[path])
    run.traffic(500)
    run.stop_traffic()
    for path in PATHS:
        run.read(window(path, LEAK), shifts[path])
    run.read_status()
    run.read_coefficients()
    run.finish()
    return run


# COLORED REFERENCE

class Autoregressive:
    """First-order autoregressive TX reference, x[n] = a x[n-1] + w[n], at the rms of the shaped reference."""

    def __init__(self, seed, pole, rms=280.0):
        self.random = random.Random(seed)
        self.pole = pole
        self.drive = rms * math.sqrt(1.0 - pole * pole)
        self.state = [0j, 0j]

    def __call__(self, index):
        parts = []
        for pol in range(2):
            noise = complex(self.random.gauss(0.0, 1.0), self.random.gauss(0.0, 1.0)) / math.sqrt(2.0)
            self.state[pol] = self.pole * self.state[pol] + self.drive * noise
            parts.append(tuple(sat(math.floor(part + 0.5), 10) for part in (self.state[pol].real, self.state[pol].imag)))
        return pack_pair(parts[0], parts[1], 10)


def tap_figures(run, last):
    """Peak and norm of each path's taps in units of 1.0, and the largest change of a tap part since last."""
    lines = []
    for name, path in run.model.paths.items():
        parts = [part for tap in path.coef for part in tap]
        peak = max(abs(part) for part in parts) / float(1 << 20)
        norm = math.sqrt(sum(part * part for part in parts)) / float(1 << 20)
        before = last.get(name, parts)
        changed = max(abs(part - old) for part, old in zip(parts, before)) / float(1 << 20)
        lines.append(f"{name} peak {peak:.4f} norm {norm:.4f} changed {changed:.4f}")
        last[name] = parts
    return lines


def read_back(run, title, last):
    run.stop_traffic()
    run.read_coefficients()
    run.idle_until(run.apb_next)
    run.figures.append((title, tap_figures(run, last)))


def leak_drift(taps, trace):
    run = Run("leak_drift", taps, seed=121, trace_frames=trace, leak=True)
    run.err_delay = 4
    run.err_phase = 3
    run.tx_phase = 5
    run.set_delays({path: 6 for path in PATHS})
    run.configure(step=2, xpic_step=9)
    run.figures = []
    last = {}

    # The same colored stretch is run twice, each time from taps and an XPIC
    # that the shaped reference has just trained from zero, once with the
    # leak off and once with it on.
    for leak in (0, DRIFT_LEAK):
        if leak:
            run.tx_source = None
            run.tx_zero = True
            run.traffic(16 + taps)
            run.rx_zero = True
            run.traffic(16)
            run.stop_traffic()
            for path in PATHS:
                run.write(window(path, 0x00), 3)
            run.write(0x004, 3)
            run.tx_zero = False
            run.rx_zero = False
        run.tx_source = None
        run.traffic(DRIFT_TRAINING)
        for path in PATHS:
            run.write(window(path, LEAK), leak)
        read_back(run, f"shaped reference, {DRIFT_TRAINING} frames from zero, then LEAK {leak}", last)
        run.tx_source = Autoregressive(131, DRIFT_POLE, DRIFT_RMS)
        for checkpoint in range(DRIFT_CHECKPOINTS):
            run.traffic(DRIFT_FRAMES)
            frames = DRIFT_FRAMES * (checkpoint + 1)
            read_back(run, f"colored reference, LEAK {leak}, {frames} frames", last)
    run.tx_source = None
    run.read_status()
    run.finish()
    return run


RUNS = {
    "leak_registers": leak_registers,
    "leak_arith": leak_arith,
    "leak_control": leak_control,
    "leak_drift": leak_drift,
}


def main():
    parser = argparse.ArgumentParser(description="Write or check the case files of the leak.")
    parser.add_argument("--check", action="store_true", help="compare with the committed cases and fail on a difference")
    parser.add_argument("--out", default=CASE_DIR, help="case directory")
    parser.add_argument("--only", help="comma-separated runs")
    arguments = parser.parse_args()

    names = arguments.only.split(",") if arguments.only else list(RUNS)
    failures = 0
    for name in names:
        run = RUNS[name](12, None)
        text = run.text()
        path = os.path.join(arguments.out, f"{name}.hex")
        outputs = sum(1 for record in run.records if record[3] == 0x10)
        summary = f"{name}: {outputs} rx_out checks, {run.clock} clocks, {len(text) // 21} records"
        if arguments.check:
            try:
                with open(path) as case:
                    stored = case.read()
            except OSError as error:
                print(f"FAIL {name}: {error}")
                failures += 1
                continue
            if stored != text:
                print(f"FAIL {name}: differs from {path}")
                failures += 1
            else:
                print(f"ok {summary}")
        else:
            os.makedirs(arguments.out, exist_ok=True)
            with open(path, "w") as case:
                case.write(text)
            print(summary)
        for title, lines in getattr(run, "figures", []):
            print(f"  {title}")
            for line in lines:
                print(f"    {line}")
    if arguments.check:
        print("cases match" if failures == 0 else f"{failures} case(s) differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
