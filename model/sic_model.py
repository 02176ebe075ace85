import math

CHIP_ID = 0x53494301
ERR_OFFSET_MAX = 16
PATHS = ("hh", "hv", "vh", "vv")
WEST_PATHS = ("hh", "hv")
ZERO = (0, 0)

# Event phases within one clk edge: reads see the state left by earlier
# edges, loads and coefficient writes follow, CLEAR wins over a write of the
# same edge, and the rx_out port is judged last.
READ = 0
LOAD = 1
CLEAR = 2
OUTPUT = 3

# Partition status bits
DELAY_CLAMPED = 1
REF_STREAM = 2
ERR_PHASE = 4

# Top status bits
RX_STREAM = 1
TX_STREAM = 2
ERR_STREAM = 4
EST_SLOT = 8
CAPTURE_DONE = 16

# XPIC coefficient read clocks (output, tap) and write order
XPIC_READ_CLOCKS = {"h": (9, 3, 5, 7), "v": (10, 4, 6, 8)}
XPIC_OUTPUT_PATHS = {"h": ("hh", "vh"), "v": ("hv", "vv")}
XPIC_WRITE_ORDER = ("hh", "vh", "hv", "vv")


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def csat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(h, v, bits):
    mask = (1 << bits) - 1
    word = 0
    for shift, part in enumerate((h[0], h[1], v[0], v[1])):
        word |= (part & mask) << (shift * bits)
    return word


def unpack_pair(word, bits):
    parts = [to_signed(word >> (shift * bits), bits) for shift in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def pack_sample(value, bits):
    mask = (1 << bits) - 1
    return (value[0] & mask) | ((value[1] & mask) << bits)


# EVENT SCHEDULE

class Schedule:
    def __init__(self):
        self.slots = {}
        self.edge = None
        self.current = None

    def at(self, edge, phase, action):
        if edge == self.edge:
            assert phase > self.phase, "event scheduled into a phase already run"
            self.current[phase].append(action)
            return
        assert self.edge is None or edge > self.edge, "event scheduled in the past"
        self.slots.setdefault(edge, ([], [], [], []))[phase].append(action)

    def begin(self, edge):
        self.edge = edge
        self.current = self.slots.pop(edge, ([], [], [], []))
        self.phase = -1

    def run(self, phase):
        self.phase = phase
        for action in self.current[phase]:
            action()


class Bank:
    def __init__(self, group, offset, valid, entries):
        self.group = group
        self.offset = offset
        self.valid = valid
        self.entries = entries


# PARTITION

class SicPath:
    def __init__(self, name, schedule, taps=12, trace=None, leak=False):
        assert taps in (12, 16, 20, 24)
        self.name = name
        self.schedule = schedule
        self.taps = taps
        self.group_size = taps // 4
        self.macs = math.ceil(taps / 8)
        self.delay_max = 255 - ERR_OFFSET_MAX - (taps - 1)
        self.trace = trace
        self.has_leak = leak

        self.adapt = 0
        self.delay = 2
        self.err_delay = 0
        self.step = 0
        self.leak = 0
        self.leak_log = None
        self.status = 0

        self.coef = [ZERO] * taps
        self.memory = [ZERO] * 256
        self.fill = 0
        self.window = [ZERO] * taps
        self.filter_word = ZERO
        self.sums = {}
        self.banks = {}
        self.frame = -1
        self.frame_edge = None
        self.frame_delay = 2
        self.latest_offset = 1
        self.est = ZERO
        self.on_estimate = None

    def effective_delay(self):
        return min(max(self.delay, 2), self.delay_max)

    def check_delay(self):
        if self.delay != self.effective_delay():
            self.status |= DELAY_CLAMPED

    def history(self, frame, offset):
        assert 0 <= offset <= 255
        if offset >= self.fill:
            return ZERO
        return self.memory[(frame - offset) % 256]

    # FRAME START

    def ref_valid(self, edge, sample):
        if self.frame_edge is not None and edge - self.frame_edge != 8:
            self.status |= REF_STREAM
        self.frame += 1
        self.frame_edge = edge
        frame = self.frame

        self.memory[frame % 256] = sample
        self.fill = min(self.fill + 1, 256)

        at = self.schedule.at
        at(edge + 6, LOAD, lambda: self.estimate_strobe(edge, frame))
        at(edge + 1, READ, self.sample_delay)
        at(edge + 2, READ, lambda: self.filter_read(frame))
        at(edge + 3, READ, lambda: self.regressor_read(frame))
        at(edge + 4, LOAD, self.window_shift)
        self.sums[frame] = [0, 0]
        for index in range(math.ceil(self.taps / self.macs)):
            at(edge + 5 + index, READ, lambda index=index: self.multiply(frame, index))
        at(edge + 14, LOAD, lambda: self.load_estimate(frame))

    # FILTER

    def sample_delay(self):
        self.frame_delay = self.effective_delay()

    def filter_read(self, frame):
        self.filter_word = self.history(frame, self.frame_delay - 2)

    def window_shift(self):
        self.window = [self.filter_word] + self.window[:-1]

    def multiply(self, frame, index):
        total = self.sums[frame]
        for tap in range(self.macs * index, min(self.macs * (index + 1), self.taps)):
            product = cmul(self.coef[tap], self.window[tap])
            total[0] += product[0]
            total[1] += product[1]

    def estimate_strobe(self, edge, frame):
        # est_valid follows cycle 5 of every frame after the first, so a
        # restart before cycle 5 leaves it out and one after it moves the
        # next one.
        if self.frame_edge == edge and frame >= 1 and self.on_estimate is not None:
            self.on_estimate(edge + 6)

    def load_estimate(self, frame):
        total = self.sums.pop(frame)
        self.est = csat(crnd(total, 20), 16)
        if self.trace is not None:
            self.trace.estimate(self.name, frame, self.est, list(self.coef))

    # UPDATE

    def regressor_read(self, frame):
        delay = self.frame_delay
        offset = self.latest_offset
        group = frame % 4
        base = delay + offset + group * self.group_size
        entries = [self.history(frame, base + index) for index in range(self.group_size)]
        valid = frame >= delay + offset + self.taps - 1
        self.banks[frame] = Bank(group, offset, valid, entries)
        self.banks.pop(frame - 3, None)

    def error_load(self, edge, error):
        if self.frame_edge is None:
            return
        cycle = edge - 1 - self.frame_edge
        assert 0 <= cycle <= 7
        offset = self.err_delay + (1 if cycle <= 3 else 0)
        self.schedule.at(edge, LOAD, lambda: setattr(self, "latest_offset", offset))
        bank = self.banks.get(self.frame - 1)
        if not self.adapt or bank is None or not bank.valid:
            return
        if offset != bank.offset:
            self.status |= ERR_PHASE
            return
        leak = self.leak
        for index, regressor in enumerate(bank.entries):
            tap = bank.group * self.group_size + index
            step = crnd(cmul_conj(error, regressor), self.step)
            self.schedule.at(edge + 4 + index, LOAD,
                             lambda tap=tap, step=step: self.write_coef(tap, step, leak))

    def write_coef(self, tap, step, leak=0):
        # LEAK 0 is off. The rounded term is zero for every 24-bit tap once
        # the shift reaches 24, so no other value needs a case of its own.
        coef = self.coef[tap]
        if leak:
            coef = csub(coef, crnd(coef, leak))
        result = csat(cadd(coef, step), 24)
        if self.leak_log is not None:
            self.leak_log.append((leak, self.coef[tap], step, result))
        self.coef[tap] = result

    def clear(self):
        self.coef = [ZERO] * self.taps

    # CONFIGURATION PORT

    def cfg_write(self, address, data):
        data &= 0xFFFF
        if address == 0x00:
            self.adapt = data & 1
            if data & 2:
                self.schedule.at(self.schedule.edge, CLEAR, self.clear)
        elif address == 0x01:
            self.delay = data & 0xFF
        elif address == 0x02:
            self.err_delay = data & 0xF
        elif address == 0x03:
            self.step = data & 0xF
        elif address == 0x04:
            self.status &= ~data & 0x7
        elif address == 0x06 and self.has_leak:
            self.leak = data & 0x1F
        self.check_delay()

    def cfg_read(self, address):
        if address == 0x00:
            return self.adapt
        if address == 0x01:
            return self.delay
        if address == 0x02:
            return self.err_delay
        if address == 0x03:
            return self.step
        if address == 0x04:
            return self.status
        if address == 0x05:
            return self.taps
        if address == 0x06 and self.has_leak:
            return self.leak
        if address >= 0x10:
            tap, part = divmod(address - 0x10, 2)
            if tap < self.taps:
                return self.coef[tap][part] & 0xFFFFFF
        return 0


# TOP

class SicTop:
    def __init__(self, taps=12, trace=None, leak=False):
        self.schedule = Schedule()
        self.trace = trace
        self.paths = {name: SicPath(name, self.schedule, taps, trace, leak) for name in PATHS}
        for name, path in self.paths.items():
            path.on_estimate = self.estimate_slot if name in WEST_PATHS else self.landed_estimate
        self.taps = taps

        self.xpic_adapt = 0
        self.align = {"h": 0, "v": 0}
        self.err_delay = 0
        self.xpic_step = 0
        self.status = 0
        self.xpic = {}
        self.xpic_identity()

        self.frame = -1
        self.frame_edge = None
        self.frame_edges = []
        self.tx_pin = (ZERO, ZERO)
        self.rx_pin = (ZERO, ZERO)
        self.last_valid = {"rx": None, "tx": None, "err": None}
        self.last_error = None
        self.errors = 0

        self.x = []
        self.rx = []
        self.aligned = []
        self.estimates = []
        self.y = []
        self.rx_out = []
        self.rx_out_register = (ZERO, ZERO)
        self.formed = None
        self.outputs = []

        self.capture_armed_edge = None
        self.capture_busy = 0
        self.capture_memory = {"h": [0] * 256, "v": [0] * 256}
        self.capture_count = 0
        self.capture_start = None

    def xpic_identity(self):
        self.xpic = {name: [ZERO] * 4 for name in PATHS}
        self.xpic["hh"][0] = (16384, 0)
        self.xpic["vv"][0] = (16384, 0)

    # EDGE

    def edge(self, edge, rx_in=None, tx_ref=None, err=None):
        """Advance one clk edge. Inputs are the words sampled at this edge, or None."""
        self.outputs = []
        schedule = self.schedule
        schedule.begin(edge)
        schedule.run(READ)

        self.stream_check(edge, "rx", rx_in is not None, RX_STREAM)
        self.stream_check(edge, "tx", tx_ref is not None, TX_STREAM)
        self.stream_check(edge, "err", err is not None, ERR_STREAM)

        if rx_in is not None:
            self.rx_pin = unpack_pair(rx_in, 12)
            self.start_frame(edge)
        elif self.frame >= 0 and edge == self.frame_edge + 8:
            self.start_frame(edge)

        if tx_ref is not None:
            self.tx_pin = unpack_pair(tx_ref, 10)

        if err is not None:
            self.error_pin(edge, unpack_pair(err, 10))

        schedule.run(LOAD)
        schedule.run(CLEAR)
        schedule.run(OUTPUT)
        return self.outputs

    def stream_check(self, edge, stream, valid, bit):
        last = self.last_valid[stream]
        if valid:
            if last is not None and edge - last != 8:
                self.status |= bit
            self.last_valid[stream] = edge
        elif last is not None and edge == last + 8:
            self.status |= bit

    def estimate_slot(self, edge, clock=0):
        # An estimate register that loads at any clock but clock 0 (8) of
        # the top's frame sets EST_SLOT.
        if self.frame < 0 or (edge - self.frame_edge + 1) % 8 != clock:
            self.status |= EST_SLOT

    def landed_estimate(self, edge):
        # The east partitions' est_valid lands on a west register a clock
        # later and is checked against clock 1, in the frame as it stands
        # then, so a restart at that edge hides it.
        self.schedule.at(edge + 1, LOAD, lambda: self.estimate_slot(edge + 1, 1))

    # SAMPLE FRAME

    def start_frame(self, edge):
        self.frame += 1
        self.frame_edge = edge
        self.frame_edges.append(edge)
        frame = self.frame
        reference = self.tx_pin
        self.x.append(reference)
        self.rx.append(self.rx_pin)
        self.aligned.append(None)
        self.estimates.append([ZERO] * 4)
        self.y.append(None)
        self.rx_out.append(None)
        taps = {"h": [None] * 4, "v": [None] * 4}

        at = self.schedule.at
        for name, path in self.paths.items():
            sample = reference[0] if name[0] == "h" else reference[1]
            at(edge + 1, LOAD, lambda path=path, sample=sample: path.ref_valid(edge + 1, sample))
        at(edge + 2, READ, lambda: self.align_read(frame))
        at(edge + 4, READ, lambda: self.combine_read(frame, ("hh", "hv")))
        at(edge + 6, READ, lambda: self.combine_read(frame, ("vh", "vv")))
        at(edge + 6, LOAD, lambda: self.combine(frame))
        for output, clocks in XPIC_READ_CLOCKS.items():
            for tap, clock in enumerate(clocks):
                at(edge + clock - 1, READ,
                   lambda output=output, tap=tap: self.xpic_read(taps, output, tap))
        at(edge + 11, LOAD, lambda: self.xpic_output(frame, taps))
        at(edge + 3, OUTPUT, lambda: self.output(frame, edge + 3))

    def align_read(self, frame):
        sample = []
        for index, pol in enumerate(("h", "v")):
            source = frame - self.align[pol]
            sample.append(self.rx[source][index] if source >= 0 else ZERO)
        self.aligned[frame] = tuple(sample)

    def combine_read(self, frame, names):
        for name in names:
            self.estimates[frame][PATHS.index(name)] = self.paths[name].est

    def combine(self, frame):
        hh, hv, vh, vv = self.estimates[frame]
        rx_h, rx_v = self.aligned[frame]
        y_h = csat(csub(csub(rx_h, hh), vh), 12)
        y_v = csat(csub(csub(rx_v, hv), vv), 12)
        self.y[frame] = (y_h, y_v)
        if not self.cut_before(frame, self.schedule.edge):
            self.formed = frame
        self.capture_write(frame)

    # XPIC

    def xpic_read(self, taps, output, tap):
        taps[output][tap] = tuple(self.xpic[name][tap] for name in XPIC_OUTPUT_PATHS[output])

    def cleaned(self, frame):
        return self.y[frame] if frame >= 0 else (ZERO, ZERO)

    def xpic_output(self, frame, taps):
        result = []
        for index, output in enumerate(("h", "v")):
            total = ZERO
            for tap in range(4):
                y_h, y_v = self.cleaned(frame - tap)
                weight_h, weight_v = taps[output][tap]
                total = cadd(total, cmul(weight_h, y_h))
                total = cadd(total, cmul(weight_v, y_v))
            result.append(csat(crnd(total, 14), 12))
        self.rx_out[frame] = tuple(result)
        self.rx_out_register = tuple(result)

    def cut_before(self, frame, edge):
        return frame + 1 < len(self.frame_edges) and self.frame_edges[frame + 1] < edge

    def output(self, frame, edge):
        # The rx_out register loads at clock 4 of a frame when a cleaned
        # sample has been registered since the last output. A restart before
        # clock 7 of a frame therefore drops that frame's output, and one
        # before clock 4 delays the output of the frame before.
        if self.cut_before(frame, edge) or self.formed is None:
            return
        self.outputs.append((self.formed, self.rx_out_register))
        self.formed = None

    def error_pin(self, edge, error):
        # Errors before frame 0, and an error closer than 8 clocks to the
        # last accepted one, never reach the XPIC or the partitions.
        if self.frame < 0:
            return
        if self.last_error is not None and edge - self.last_error < 8:
            return
        self.last_error = edge
        slot = edge - self.frame_edge + 1
        frame = self.frame
        self.schedule.at(edge + 1, READ, lambda: self.xpic_error(edge + 1, frame, slot, error))
        for name, path in self.paths.items():
            part = error[0] if name[1] == "h" else error[1]
            self.schedule.at(edge + 2, READ, lambda path=path, part=part: path.error_load(edge + 2, part))

    def xpic_error(self, edge, frame, slot, error):
        sample = frame - self.err_delay - (1 if slot >= 5 else 2)
        group = self.errors % 4
        self.errors += 1
        if self.trace is not None:
            self.trace.error(edge, sample, group, error)
        if not self.xpic_adapt:
            return
        step = self.xpic_step
        y_h, y_v = self.cleaned(sample - group)
        regressors = {"hh": (error[0], y_h), "vh": (error[0], y_v),
                      "hv": (error[1], y_h), "vv": (error[1], y_v)}
        for order, name in enumerate(XPIC_WRITE_ORDER):
            part, regressor = regressors[name]
            delta = crnd(cmul_conj(part, regressor), step)
            self.schedule.at(edge + 4 + order, LOAD,
                             lambda name=name, delta=delta: self.xpic_write(name, group, delta))

    def xpic_write(self, name, tap, delta):
        self.xpic[name][tap] = csat(csub(self.xpic[name][tap], delta), 16)

    # CAPTURE

    def capture_write(self, frame):
        armed = self.capture_armed_edge
        if armed is not None and self.capture_start is None and self.schedule.edge > armed:
            self.capture_start = frame
            self.capture_count = 0
        if self.capture_start is None or not self.capture_busy:
            return
        y_h, y_v = self.y[frame]
        self.capture_memory["h"][self.capture_count] = pack_sample(y_h, 12)
        self.capture_memory["v"][self.capture_count] = pack_sample(y_v, 12)
        self.capture_count += 1
        if self.capture_count == 256:
            self.capture_busy = 0
            self.capture_armed_edge = None
            self.status |= CAPTURE_DONE

    def capture_arm(self):
        if self.capture_busy:
            return
        self.capture_armed_edge = self.schedule.edge
        self.capture_start = None
        self.capture_busy = 1
        self.status &= ~CAPTURE_DONE

    # REGISTERS

    def apb_write(self, edge, address, data):
        """Apply an APB write at the given edge (before its loads)."""
        self.schedule.at(edge, LOAD, lambda: self.register_write(address, data))

    def register_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == 0x004:
            self.xpic_adapt = data & 1
            if data & 2:
                self.schedule.at(self.schedule.edge, CLEAR, self.xpic_identity)
            if data & 4:
                self.capture_arm()
        elif address == 0x008:
            self.align["h"] = data & 0xFF
        elif address == 0x00C:
            self.align["v"] = data & 0xFF
        elif address == 0x010:
            self.err_delay = data & 0xF
        elif address == 0x014:
            self.xpic_step = data & 0xF
        elif address == 0x018:
            self.status &= ~data & 0x1F
        elif 0x400 <= address < 0x800:
            path = self.paths[PATHS[(address >> 8) - 4]]
            path.cfg_write((address >> 2) & 0x3F, data)

    def register_read(self, address):
        if address == 0x000:
            return CHIP_ID
        if address == 0x004:
            return self.xpic_adapt | (self.capture_busy << 2)
        if address == 0x008:
            return self.align["h"]
        if address == 0x00C:
            return self.align["v"]
        if address == 0x010:
            return self.err_delay
        if address == 0x014:
            return self.xpic_step
        if address == 0x018:
            return self.status
        if 0x100 <= address < 0x180:
            index = (address - 0x100) >> 2
            name = PATHS[index >> 3]
            tap = (index >> 1) & 3
            return self.xpic[name][tap][index & 1] & 0xFFFFFFFF
        if 0x400 <= address < 0x800:
            path = self.paths[PATHS[(address >> 8) - 4]]
            return to_signed(path.cfg_read((address >> 2) & 0x3F), 24) & 0xFFFFFFFF
        if 0x800 <= address < 0xC00:
            return self.capture_memory["h"][(address - 0x800) >> 2]
        if 0xC00 <= address < 0x1000:
            return self.capture_memory["v"][(address - 0xC00) >> 2]
        return 0
