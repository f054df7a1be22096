#!/usr/bin/env python3
# Bench case generator

import argparse
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import acm_model as model  # noqa: E402

# Register map
ENTRY_W0 = 0x000
ENTRY_W1 = 0x004
CONTROL = 0x400
FRAMES_DEMAPPED = 0x404
FRAMES_ABORTED = 0x408
HEADER_ERRORS = 0x40C
LAST_REPORT = 0x410
FACTOR = 0x440
CONTROL_RESET = 0x400
CORE_REGISTERS = [FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS, LAST_REPORT] + [
    FACTOR + 4 * i for i in range(model.FACTOR_COUNT)
]
COUNTERS = {FRAMES_DEMAPPED: model.DEMAPPED, FRAMES_ABORTED: model.ABORTED, HEADER_ERRORS: model.ERRORS}

# Bench command codes and flags
OP_WRITE = 1
OP_READ = 2
OP_WRITE_READ = 3
OP_TIMED = 4
CHECK = 1
ALT = 2
FIRST = 4
CUT = 8
READY_EARLY = 15

# Outcome of a counter write that the AXI reset cuts
OUTCOME_CHECKED = 1
OUTCOME_HANDSHAKE = 2
OUTCOME_RESPONSE = 4

# A read that waits behind a counter write takes the count from this many cycles after its start
WRITE_READ_SAMPLE = 8

# Quiet time before a read of a core register, in clk cycles
SETTLE_FRAME = 1250
SETTLE_ABORT = 40

# A command that starts on an axi_clk edge raises write_accept two clk edges later
ACCEPT_DELAY = 2

# The counters leave core reset this many clk edges after the first cycle with rst_n high
COUNTER_RELEASE = 4

# A CONTROL write inside a frame starts this many cycles after its tuser, well after the header decision
LATE_CONTROL = 200

# Both resets stay released for this many cycles first, so that every reset net falls from its start state
PRELUDE = 8

# Ring radii in Q2.10 with unit mean energy
RADII = {
    0: [1024, 0, 0, 0],
    1: [1024, 0, 0, 0],
    2: [428, 1156, 0, 0],
    3: [279, 736, 1293, 0],
    4: [192, 462, 827, 1346],
}
RADII_64_WIDE = [176, 451, 830, 1390]

# Standard table: modcod -> (code, radii)
TABLE = {
    0x04: (0, RADII[0]),
    0x4B: (1, RADII[1]),
    0x13: (2, RADII[2]),
    0x5A: (3, RADII[3]),
    0x26: (4, RADII[4]),
    0x7D: (4, RADII_64_WIDE),
}
MODCOD_OF_CODE = {0: 0x04, 1: 0x4B, 2: 0x13, 3: 0x5A, 4: 0x26}

# Es/N0 range per constellation, in dB
SNR_RANGE = {0: (3.0, 10.0), 1: (7.0, 14.0), 2: (10.0, 18.0), 3: (13.0, 21.0), 4: (17.0, 26.0)}

PILOT_INDICES = list(range(576, 592)) + list(range(1104, 1120))
DATA_INDICES = list(range(64, 576)) + list(range(592, 1104))

# Default Es/N0: drawn from the constellation's range
DRAWN = "drawn"

# A frame whose modcod has no table entry, reported like a header error
UNLOADED = {"modcod": 0x11, "code": 1, "radii": RADII[1], "snr_db": 20.0}


def read_target(command):
    return command["read_address"] if command["op"] == OP_WRITE_READ else command["address"]


def entry_words(code, radii):
    w0 = ((code & 7) << 24) | ((radii[1] & 0xFFF) << 12) | (radii[0] & 0xFFF)
    w1 = ((radii[3] & 0xFFF) << 12) | (radii[2] & 0xFFF)
    return w0, w1


def model_entry(valid, w0, w1):
    radii = [w0 & 0xFFF, (w0 >> 12) & 0xFFF, w1 & 0xFFF, (w1 >> 12) & 0xFFF]
    return (int(valid), (w0 >> 24) & 7, radii)


def de_bruijn(symbols, length):
    """Sequence that holds every ordered tuple of the symbols once."""
    sequence = []
    work = [0] * symbols * length

    def search(t, p):
        if t > length:
            if length % p == 0:
                sequence.extend(work[1:p + 1])
        else:
            work[t] = work[t - p]
            search(t + 1, p)
            for j in range(work[t - p] + 1, symbols):
                work[t] = j
                search(t + 1, t)

    search(1, 1)
    return sequence


def noise_pilots(amplitude, target):
    """32 pilots near (amplitude, 0) whose exact noise power N equals target.

    Two pilots carry offsets (a, c) and (b, d) and the others none, so that
    N = f(a, b) + f(c, d) with f(a, b) = 32 (a^2 + b^2) - (a + b)^2."""
    def spread(a, b):
        return 32 * (a * a + b * b) - (a + b) ** 2

    found = {}
    for a in range(0, 200):
        for b in range(-200, 200):
            value = spread(a, b)
            if value <= target:
                found.setdefault(value, (a, b))
    for value, (a, b) in sorted(found.items()):
        if target - value in found:
            c, d = found[target - value]
            pilots = [(amplitude, 0)] * 32
            pilots[3] = (amplitude + a, c)
            pilots[17] = (amplitude + b, d)
            return pilots
    raise ValueError("no pilot set gives N = %d" % target)


def exact_noise(pilots):
    si = sum(p[0] for p in pilots)
    sq = sum(p[1] for p in pilots)
    sp = sum(p[0] * p[0] + p[1] * p[1] for p in pilots)
    return 32 * sp - si * si - sq * sq


def header_peak(symbols):
    """|C(u*)| of a frame's header."""
    return model.decode_header(model.header_soft_bits(symbols[:64]), 0)[2]


def tie_header(rng, first, second, a, b, sigma):
    """Header symbols that carry the codewords of two modcods at levels a and b."""
    symbols = []
    for k, (x, y) in enumerate(zip(model.header_codeword(first), model.header_codeword(second))):
        soft = a * (1 - 2 * x) + b * (1 - 2 * y) + rng.gauss(0, sigma)
        other = rng.gauss(0, sigma)
        pair = (soft, other) if k % 2 == 0 else (other, soft)
        symbols.append(tuple(max(-2048, min(2047, round(v))) for v in pair))
    return symbols


def disc_data(rng, outer):
    """Data symbols spread evenly over a disc of radius outer."""
    data = []
    for _ in range(model.DATA_LENGTH):
        radius = outer * math.sqrt(rng.random())
        angle = 2 * math.pi * rng.random()
        data.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    return data


class Case:
    def __init__(self, name, k, seed):
        self.name = name
        self.k = k
        self.rng = random.Random(seed)
        self.tx = model.Transmitter(seed)
        self.symbols = []
        self.core_low = set()
        self.axi_low = set()
        self.commands = []
        self.axi_free = 0
        self.core_reads = []
        self.changes = []
        self.timed = []
        self.control_changes = [(0, CONTROL_RESET)]
        self.late_controls = {}
        self.windows = []
        self.entries = {}
        self.staged = 0
        self.control = CONTROL_RESET
        self.sent = {}
        self.garbage = True
        self.groups = 0
        self.axi_phase = None
        self.counter_writes = []
        self.intervals = []

    # Stimulus
    @property
    def now(self):
        return len(self.symbols)

    def idle_cycle(self):
        if not self.garbage:
            return (0, 0, 0, 0, 0)
        value = self.rng.getrandbits(27)
        return (0, value & 1, (value >> 1) & 1, ((value >> 2) & 0xFFF) - 2048, ((value >> 14) & 0xFFF) - 2048)

    def idle(self, count):
        for _ in range(count):
            self.symbols.append(self.idle_cycle())

    def pad_to(self, cycle):
        self.idle(max(0, cycle - self.now))

    def emit(self, cycles, gaps=0.0, long_gap=None):
        """Append input cycles, with random tvalid gaps of probability gaps."""
        first = None
        for index, cycle in enumerate(cycles):
            if long_gap and index == long_gap[0]:
                self.idle(long_gap[1])
            while gaps and self.rng.random() < gaps:
                self.idle(self.rng.choice([1, 1, 1, 2, 3, 5]))
            if first is None:
                first = self.now
            self.symbols.append(tuple(int(v) for v in cycle))
        return first

    def draw(self, modcod, code=None, radii=None, amplitude=1024, snr_db=DRAWN, ring_gain=None, phase_deg=0.0,
             pilots=None, header=None, data=None):
        """The 1120 symbols of one frame, with any part replaced."""
        table_code, table_radii = TABLE.get(modcod, (None, None))
        code = table_code if code is None else code
        radii = table_radii if radii is None else radii
        if snr_db == DRAWN:
            low, high = SNR_RANGE[code]
            snr_db = self.rng.uniform(low, high)
        symbols, _ = self.tx.frame(modcod, code, radii, amplitude, snr_db, ring_gain, phase_deg)
        if pilots is not None:
            for index, pilot in zip(PILOT_INDICES, pilots):
                symbols[index] = pilot
        if header is not None:
            symbols[:64] = header
        if data is not None:
            for index, value in zip(DATA_INDICES, data):
                symbols[index] = value
        return symbols

    def frame(self, modcod, tlast=True, gaps=0.0, long_gap=None, length=model.FRAME_LENGTH, tlast_at=None,
              tuser_tlast=False, symbols=None, check=True, **drawing):
        """Send one frame, or its first length symbols; returns its tuser cycle."""
        if symbols is None:
            symbols = self.draw(modcod, **drawing)
        cycles = [list(c) for c in model.frame_cycles(symbols)][:length]
        cycles[-1][2] = 0
        if length == model.FRAME_LENGTH and tlast:
            cycles[-1][2] = 1
        if tlast_at is not None:
            cycles[tlast_at][2] = 1
        if tuser_tlast:
            cycles[0][2] = 1
        start = self.emit(cycles, gaps, long_gap)
        if check:
            self.sent[start] = modcod
        return start

    def core_reset(self, at, length=4):
        for cycle in range(at, at + length):
            self.core_low.add(cycle)
        return at + length

    def axi_reset(self, at, length=8):
        for cycle in range(at, at + length):
            self.axi_low.add(cycle)
        self.staged = 0
        if self.control != CONTROL_RESET:
            self.control = CONTROL_RESET
            self.control_changes.append((at, CONTROL_RESET))
        for modcod, entry in self.entries.items():
            if entry[0]:
                entry[0] = 0
                self.changes.append((at, modcod, model_entry(0, entry[1], entry[2])))
        self.windows.append((at - 4, at + 10, "AXI reset", None))
        self.axi_free = at + length + 1
        return at + length

    # AXI commands
    def command(self, op, address, data=0, expect=0, alt=0, flags=0, aw_delay=0, w_delay=0, ready_delay=0,
                read_address=0, at=None, capture=0, target=0, group=0, exact=False, back=None):
        at = self.now if at is None else at
        start = max(at, self.axi_free)
        if exact and start != at:
            raise ValueError("%s: AXI command at %d must wait until %d" % (self.name, at, start))
        ready = 0 if ready_delay == READY_EARLY else ready_delay
        duration = 2 * (max(aw_delay, w_delay) + ready + 12)
        if op == OP_WRITE_READ:
            duration = 2 * duration
        if op == OP_TIMED:
            duration = target - start + 30
        self.axi_free = start + duration
        self.commands.append({
            "start": start, "end": start + duration, "op": op, "address": address, "read_address": read_address,
            "data": data & 0xFFFFFFFF, "expect": expect, "alt": alt, "flags": flags, "aw_delay": aw_delay,
            "w_delay": w_delay, "ready_delay": ready_delay, "capture": capture, "target": target, "group": group,
            "handshake": 0, "outcome": 0, "back": back, "goal": None,
        })
        if op in (OP_WRITE, OP_WRITE_READ) and address in COUNTERS:
            self.counter_writes.append(self.commands[-1])
        return self.commands[-1]

    def apply_write(self, address, data, start, end, late=False):
        if address == CONTROL:
            self.control = data & 0xFFFF
            self.control_changes.append((end, self.control))
            if late:
                self.late_controls[end] = start
        elif address < 0x400 and not address & 4:
            self.staged = data & 0x7FFFFFF
        elif address < 0x400:
            modcod = address >> 3
            w1 = data & 0xFFFFFF
            self.entries[modcod] = [1, self.staged, w1]
            self.changes.append((end, modcod, model_entry(1, self.staged, w1)))
            self.windows.append((start, end + 2, "table write", None))

    def view(self, address):
        """Register value as the AXI domain holds it now; None for core registers."""
        if address == CONTROL:
            return self.control
        if address < 0x400:
            entry = self.entries.get(address >> 3)
            if not entry or not entry[0]:
                return 0
            return (1 << 31) | entry[1] if not address & 4 else entry[2]
        if address in CORE_REGISTERS:
            return None
        return 0

    def write(self, address, data, late=False, **options):
        flags = options.pop("flags", 0)
        command = self.command(OP_WRITE, address, data, flags=flags, **options)
        if not flags & CUT:
            self.apply_write(address, data, command["start"], command["end"], late)
        return command

    def set_control(self, value):
        """Rewrite CONTROL in the quiet time after a frame."""
        self.idle(40)
        self.write(CONTROL, value)
        self.pad_to(self.axi_free + 21)

    def read(self, address, flags=CHECK, **options):
        command = self.command(OP_READ, address, flags=flags, **options)
        value = self.view(address)
        if value is None:
            command["sample"] = command["start"]
            self.core_reads.append(command)
        else:
            command["expect"] = value
        return command

    def write_read(self, address, data, read_address, **options):
        command = self.command(OP_WRITE_READ, address, data, read_address=read_address, flags=CHECK, **options)
        self.apply_write(address, data, command["start"], command["end"])
        value = self.view(read_address)
        if value is not None:
            command["expect"] = value
        elif read_address in COUNTERS:
            command["sample"] = command["start"] + WRITE_READ_SAMPLE
            self.core_reads.append(command)
        else:
            raise ValueError("write and read of a core register")
        return command

    def set_counter(self, address, goal, **options):
        """Write a counter in quiet time so that it reads goal afterwards; bits 31:16 stay random."""
        command = self.write(address, self.rng.getrandbits(16) << 16, **options)
        command["goal"] = goal
        return command

    def write_back(self, read, deduction, **options):
        """Write a counter's own read value back, timed to deduct at clk edge deduction."""
        return self.counter_write(read["address"], 0, deduction, back=read, **options)

    def counter_write(self, address, value, deduction, **options):
        """Write a counter so that its deduction falls on clk edge deduction."""
        at = deduction - model.DEDUCTION_DELAY - ACCEPT_DELAY
        if self.axi_phase is None or (at - self.axi_phase) % 2:
            raise ValueError("%s: no counter write deducts at edge %d" % (self.name, deduction))
        return self.write(address, value, at=at, exact=True, **options)

    def set_entry(self, modcod, code, radii, **options):
        w0, w1 = entry_words(code, radii)
        self.write(ENTRY_W0 + 8 * modcod, w0, **options)
        self.write(ENTRY_W1 + 8 * modcod, w1, **options)

    def load_table(self, modcods=None, at=None):
        for modcod in modcods or TABLE:
            code, radii = TABLE[modcod]
            self.set_entry(modcod, code, radii, at=at)
            at = None

    def timed_entry(self, modcod, code, radii, capture, offset):
        """Rewrite an entry so that its commit aims at the capture edge plus offset."""
        old = self.entries.get(modcod, [0, 0, 0])
        w0, w1 = entry_words(code, radii)
        self.write(ENTRY_W0 + 8 * modcod, w0, at=capture + offset - 90)
        self.groups += 1
        command = self.command(OP_TIMED, ENTRY_W1 + 8 * modcod, w1, capture=capture, target=capture + offset,
                               group=self.groups, at=capture + offset - 40)
        if command["start"] > capture + offset - 20:
            raise ValueError("%s: timed write for edge %d starts too late" % (self.name, capture + offset))
        self.timed.append({
            "group": self.groups, "modcod": modcod, "capture": capture,
            "old": model_entry(old[0], old[1], old[2]), "new": model_entry(1, self.staged, w1),
        })
        self.entries[modcod] = [1, self.staged, w1]
        self.changes.append((capture, modcod, model_entry(1, self.staged, w1)))
        self.windows.append((capture + offset - 8, capture + offset + 8, "timed write", capture))
        self.read(ENTRY_W0 + 8 * modcod)
        self.read(ENTRY_W1 + 8 * modcod)

    def interval(self, first, second):
        """Check that second reads the events of its counter since first after a write-back."""
        self.intervals.append((first, second))

    def read_core(self, addresses=None, at=None):
        for address in addresses or CORE_REGISTERS:
            self.read(address, at=at)

    # Input rules
    def segments(self):
        """Cycles in which the core takes symbols, as (start, end) pairs."""
        if PRELUDE not in self.core_low or PRELUDE not in self.axi_low:
            raise ValueError("%s: the run must start with both resets" % self.name)
        total = max([self.now] + [c + 1 for c in self.core_low | self.axi_low] + [c["end"] + 1 for c in self.commands])
        result = []
        cycle = PRELUDE
        while cycle < total:
            while cycle in self.core_low:
                cycle += 1
            start = cycle + 2
            end = start
            while end < total and end not in self.core_low:
                end += 1
            if start < end:
                result.append((start, end))
            cycle = end
        return result

    def scan(self):
        """Frames as the input rules open and close them."""
        frames = []
        for start, end in self.segments():
            current = None
            for cycle in range(start, min(end, self.now)):
                tvalid, tuser, tlast, _, _ = self.symbols[cycle]
                if not tvalid:
                    continue
                if tuser:
                    if current:
                        current["abort"] = cycle
                        frames.append(current)
                    current = {"tuser": cycle, "index": 0, "capture": None, "last": None, "abort": None}
                elif current is None:
                    continue
                else:
                    current["index"] += 1
                if current["index"] == model.CAPTURE_SYMBOL:
                    current["capture"] = cycle + model.CAPTURE_DELAY
                if current["index"] == model.FRAME_LENGTH - 1:
                    if tlast:
                        current["last"] = cycle
                    else:
                        current["abort"] = cycle
                    frames.append(current)
                    current = None
                elif tlast and not tuser:
                    current["abort"] = cycle
                    frames.append(current)
                    current = None
            if current:
                current["cut"] = end
                frames.append(current)
        return frames

    def taking(self, cycle):
        return any(start <= cycle < end for start, end in self.segments())

    # Check the schedule
    def validate(self, frames):
        captures = [f["capture"] for f in frames if f["capture"] is not None]
        for low, high, what, own in self.windows:
            for capture in captures:
                if low <= capture <= high and capture != own:
                    raise ValueError("%s: capture edge %d inside %s window %d..%d" % (self.name, capture, what, low, high))

        # Commands that an AXI reset can cut
        resets = sorted(self.axi_low)
        for command in self.commands:
            hit = any(command["start"] <= c <= command["end"] for c in resets)
            if hit and not command["flags"] & CUT:
                raise ValueError("%s: AXI command at %d overlaps an AXI reset" % (self.name, command["start"]))

        # Control changes away from open frames, or well after the header decision of a complete one
        for cycle, _ in self.control_changes[1:]:
            for f in frames:
                close = f["last"] or f["abort"] or f.get("cut")
                if f["tuser"] - 20 <= cycle <= close + 60:
                    start = self.late_controls.get(cycle)
                    late = start is not None and f["last"] is not None and f["capture"] is not None
                    if not late or start < f["tuser"] + LATE_CONTROL or cycle > f["last"] - 20:
                        raise ValueError("%s: CONTROL changes at %d inside a frame" % (self.name, cycle))

        # Reads of core registers in quiet time; a counter read is checked against its own counter only
        for command in self.core_reads:
            if command["address"] in COUNTERS or command["read_address"] in COUNTERS:
                continue
            start, end = command["start"], command["end"]
            wiped = max([c for c in self.core_low if c <= start], default=-1)
            for f in frames:
                if f["tuser"] < wiped:
                    continue
                if f["last"] is not None and f["last"] < end and f["last"] + SETTLE_FRAME > start:
                    raise ValueError("%s: read at %d too close to the frame ending at %d" % (self.name, start, f["last"]))
                if f["abort"] is not None and f["abort"] < end and f["abort"] + SETTLE_ABORT > start:
                    raise ValueError("%s: read at %d too close to the abort at %d" % (self.name, start, f["abort"]))
                close = f["last"] or f["abort"] or f.get("cut")
                if f["tuser"] < start < close:
                    raise ValueError("%s: read at %d while a frame is open" % (self.name, start))

    # Reference model
    def entry_at(self, capture, modcod, variant):
        for timed in self.timed:
            if timed["capture"] == capture and timed["modcod"] == modcod:
                return timed["new"] if variant == 0 else timed["old"]
        entry = (0, 0, [0, 0, 0, 0])
        for cycle, changed, value in sorted(self.changes, key=lambda change: change[0]):
            if changed == modcod and cycle < capture:
                entry = value
        return entry

    def control_point(self, cycle, frames):
        """Cycle from which a CONTROL change can act; a late one acts after its frame."""
        if cycle in self.late_controls:
            for f in frames:
                if f["last"] is not None and f["tuser"] <= cycle <= f["last"]:
                    return f["last"] + 1
        return cycle

    def control_at(self, cycle):
        value = CONTROL_RESET
        for changed, control in self.control_changes:
            if changed <= cycle:
                value = control
        return value

    @staticmethod
    def core_values(receiver):
        values = {
            FRAMES_DEMAPPED: receiver.frames_demapped,
            FRAMES_ABORTED: receiver.frames_aborted,
            HEADER_ERRORS: receiver.header_errors,
            LAST_REPORT: receiver.last_report,
        }
        for index, factor in enumerate(receiver.factor_readback):
            values[FACTOR + 4 * index] = factor
        return values

    def run_model(self):
        frames = self.scan()
        self.validate(frames)
        segments = self.segments()
        reset_values = self.core_values(model.Receiver(self.k))
        self.expected_frames = []
        self.expected_reports = []
        uncertain_from = None
        receiver = model.Receiver(self.k)

        # Reads in reset gaps see reset values; counter reads are resolved from the reports
        pending_reads = []
        counter_reads = []
        for command in self.core_reads:
            address = read_target(command)
            if not self.taking(command["start"]):
                command["expect"] = reset_values[address]
            elif address in COUNTERS:
                counter_reads.append(command)
            else:
                pending_reads.append(command)

        for start, end in segments:
            receiver.reset()
            uncertain_from = None
            points = {c["start"] for c in pending_reads if start < c["start"] < end}
            moved = {self.control_point(cycle, frames) for cycle, _ in self.control_changes}
            points |= {cycle for cycle in moved if start < cycle < end}
            points = sorted(points)
            bounds = [start] + points + [end]
            for low, high in zip(bounds, bounds[1:]):

                # Resolve the reads that start here
                for command in pending_reads:
                    if command["start"] == low:
                        if uncertain_from is not None:
                            raise ValueError("%s: core read at %d after a table variant" % (self.name, low))
                        command["expect"] = self.core_values(receiver)[command["address"]]
                        if any(command["start"] <= c <= command["end"] for c in self.core_low):
                            command["flags"] |= ALT
                            command["alt"] = reset_values[command["address"]]

                receiver.hdr_min = self.control_at(low) & 0xFFFF
                cycles = [self.symbols[c] if c < self.now else (0, 0, 0, 0, 0) for c in range(low, high)]
                groups = [t for t in self.timed if low <= t["capture"] < high]
                if groups:
                    uncertain_from = low
                    other = copy.deepcopy(receiver)
                    new = receiver.run(cycles, lambda edge, modcod: self.entry_at(edge + low, modcod, 0))
                    old = other.run(cycles, lambda edge, modcod: self.entry_at(edge + low, modcod, 1))
                    if other.tracker.factors != receiver.tracker.factors or other.tag != receiver.tag:
                        raise ValueError("%s: a table variant changed the tracker" % self.name)
                    self.collect(new, low, end, frames, groups, 0)
                    self.collect(old, low, end, frames, groups, 1)
                else:
                    result = receiver.run(cycles, lambda edge, modcod: self.entry_at(edge + low, modcod, 0))
                    self.collect(result, low, end, frames, [], 0)

        self.expected_frames.sort(key=lambda f: (f["first"], f["variant"]))
        self.expected_reports.sort(key=lambda r: (r["cycle"], r["variant"]))
        seen = {}
        for report in self.expected_reports:
            key = (report["cycle"], report["group"], report["variant"])
            if key in seen:
                raise ValueError("%s: two reports in cycle %d" % (self.name, report["cycle"]))
            seen[key] = report
        self.run_counters(counter_reads, reset_values)

    # Frame counters
    def accept_edges(self, command):
        """The clk edges e0 at which write_accept can rise for a write command."""
        starts = [command["start"], command["start"] + 1]
        if self.axi_phase is not None:
            starts = [command["start"] + (command["start"] - self.axi_phase) % 2]
        delay = 2 * max(command["aw_delay"], command["w_delay"]) + 2
        return [start + delay for start in starts]

    def core_reset_edges(self):
        """clk edges at which the counters are held in core reset."""
        edges = set()
        for cycle in self.core_low:
            if cycle - 1 not in self.core_low:
                release = cycle
                while release in self.core_low:
                    release += 1
                edges.update(range(cycle + 2, release + 4))
        return edges

    def axi_reset_in(self, command):
        """Cycle in which an AXI reset is asserted during a command, or None."""
        asserted = [c for c in self.axi_low if c - 1 not in self.axi_low and command["start"] <= c <= command["end"]]
        return min(asserted, default=None)

    def segment_of(self, cycle):
        for start, end in self.segments():
            if start <= cycle < end:
                return start, end
        return None

    def run_counters(self, reads, reset_values):
        """Resolve counter writes and reads in time order from the reports and the deductions."""
        reset_edges = self.core_reset_edges()
        events = [r for r in self.expected_reports if r["variant"] == 0]
        steps = [(c["start"], 0, c) for c in self.counter_writes] + [(c["sample"], 1, c) for c in reads]
        deductions = []
        for _, is_read, command in sorted(steps, key=lambda step: step[:2]):
            if is_read:
                self.resolve_counter_read(command, events, deductions, reset_values)
                continue

            # Take the outcome, which must not depend on the axi_clk phase
            index = COUNTERS[command["address"]]
            axi_reset = self.axi_reset_in(command)
            outcomes = [model.counter_write(edge, axi_reset, reset_edges) for edge in self.accept_edges(command)]
            if len({(d is None, r is None) for d, r in outcomes}) > 1:
                raise ValueError("%s: counter write at %d depends on the axi_clk phase" % (self.name, command["start"]))
            deduction, response = outcomes[0]

            # Fill in the value that a write-back or a write to a goal needs
            if command["back"] is not None:
                command["data"] = command["back"]["expect"]
                if not command["data"]:
                    raise ValueError("%s: write-back of a zero count at %d" % (self.name, command["start"]))
            if command["goal"] is not None:
                if deduction is None:
                    raise ValueError("%s: counter write to a goal at %d does not deduct" % (self.name, command["start"]))
                count = self.count_at(index, deduction, events, deductions)
                command["data"] |= (count - command["goal"]) & model.COUNTER_MASK
            if deduction is not None:
                deductions.append((deduction, COUNTERS[command["address"]], command["data"] & model.COUNTER_MASK))

            # Give the bench the exact edges where the phase is known
            if self.axi_phase is not None:
                command["handshake"] = self.accept_edges(command)[0] + model.HANDSHAKE_DELAY
                if command["flags"] & CUT:
                    command["outcome"] = OUTCOME_CHECKED
                    if axi_reset is None or axi_reset >= command["handshake"]:
                        command["outcome"] |= OUTCOME_HANDSHAKE
                    if response is not None:
                        command["outcome"] |= OUTCOME_RESPONSE

        # Each write-back leaves the events since its read
        for first, second in self.intervals:
            index = COUNTERS[read_target(first)]
            since = [r for r in events
                     if model.report_counter(r) == index and first["sample"] < r["cycle"] <= second["sample"]]
            if second["expect"] != len(since):
                raise ValueError("%s: read at %d gives %d, but %d events came since the read at %d" % (
                    self.name, second["start"], second["expect"], len(since), first["start"]))

    def count_at(self, index, edge, events, deductions):
        """Count of a counter just before clk edge edge, which must see no event of it."""
        if any(r["cycle"] in (edge, edge + 1) for r in events if model.report_counter(r) == index):
            raise ValueError("%s: counter write to a goal at edge %d meets an event" % (self.name, edge))
        start, end = self.segment_of(edge)
        own = [r for r in events if start <= r["cycle"] < end]
        taken = [d for d in deductions if start <= d[0] < end]
        return model.count_reports([0] * len(model.COUNTER_NAMES), own, taken, edge - 1)[index]

    def resolve_counter_read(self, command, events, deductions, reset_values):
        address = read_target(command)
        index = COUNTERS[address]
        sample = command["sample"]
        start, end = self.segment_of(command["start"])
        if any(start <= t["capture"] < command["start"] for t in self.timed):
            raise ValueError("%s: core read at %d after a table variant" % (self.name, command["start"]))

        # Keep the count still while the read can take it
        edges = [r["cycle"] for r in events if model.report_counter(r) == index]
        edges += [edge + late for edge, counter, _ in deductions if counter == index for late in (0, 1)]
        if any(sample <= edge <= command["end"] for edge in edges):
            raise ValueError("%s: read of %03x at %d while its count changes" % (self.name, address, command["start"]))

        own = [r for r in events if start <= r["cycle"] < end]
        taken = [d for d in deductions if start <= d[0] < end]
        command["expect"] = model.count_reports([0] * len(model.COUNTER_NAMES), own, taken, sample)[index]
        if any(command["start"] <= c <= command["end"] for c in self.core_low):
            command["flags"] |= ALT
            command["alt"] = reset_values[address]

    def collect(self, result, offset, trim, frames, groups, variant):
        """Take the outputs of one model run, offset to run cycles and cut at trim."""
        group_of = {}
        for timed in groups:
            for f in frames:
                if f["capture"] == timed["capture"] and f["last"] is not None:
                    group_of[f["last"]] = timed["group"]

        position = 0
        for record in result.frames:
            last = record["cycle"] + offset
            group = group_of.get(last, 0)
            want = self.sent.get(next((f["tuser"] for f in frames if f["last"] == last), None))
            if want is not None and want != record["modcod"] and variant == 0:
                raise ValueError("%s: frame ending at %d decoded as %02x, sent %02x" % (self.name, last, record["modcod"], want))
            words = []
            if record["demapped"]:
                words = result.llr_words[position:position + model.DATA_LENGTH]
                position += model.DATA_LENGTH
            if variant == 1 and group == 0:
                continue
            kept = [w for w in words if w["cycle"] + offset < trim]
            if kept:
                first = words[0]
                self.expected_frames.append({
                    "first": first["cycle"] + offset, "pilot": last, "tag": first["tuser"] & 0xFF,
                    "modcod": (first["tuser"] >> 8) & 0x7F, "tkeep": first["tkeep"],
                    "data": [w["tdata"] for w in kept], "group": group, "variant": variant,
                })
                for index, word in enumerate(kept):
                    if word["tuser"] != (first["tuser"] & 0x7FFF) | ((index == 0) << 15) or word["tkeep"] != first["tkeep"] \
                            or word["tlast"] != (index == model.DATA_LENGTH - 1) or word["cycle"] != first["cycle"] + index:
                        raise ValueError("%s: model word %d of frame ending at %d breaks the frame layout" % (self.name, index, last))

        for report in result.reports:
            cycle = report["cycle"] + offset
            if cycle >= trim:
                continue
            group = 0
            if report["kind"] == "frame":
                group = group_of.get(cycle - model.REPORT_LATENCY, 0)
            if variant == 1 and group == 0:
                continue
            self.expected_reports.append(dict(report, cycle=cycle, group=group, variant=variant))

    # Files for the bench
    def stim_words(self):
        total = max([self.now] + [c + 1 for c in self.core_low | self.axi_low])
        lines = []
        for cycle in range(total):
            tvalid, tuser, tlast, i, q = self.symbols[cycle] if cycle < self.now else (0, 0, 0, 0, 0)
            word = (i & 0xFFF) | ((q & 0xFFF) << 12) | (tvalid << 24) | (tuser << 25) | (tlast << 26)
            word |= int(cycle not in self.core_low) << 27
            word |= int(cycle not in self.axi_low) << 28
            lines.append("%08x" % word)
        return lines

    def command_words(self):
        lines = []
        for c in self.commands:
            word = c["start"] | (c["op"] << 20) | (c["flags"] << 24) | (c["address"] << 28) | (c["read_address"] << 40)
            word |= (c["data"] << 52) | ((c["expect"] & 0xFFFFFFFF) << 84) | ((c["alt"] & 0xFFFFFFFF) << 116)
            word |= (c["aw_delay"] << 148) | (c["w_delay"] << 152) | (c["ready_delay"] << 156)
            word |= (c["capture"] << 160) | (c["target"] << 180) | (c["group"] << 200)
            word |= (c["handshake"] << 208) | (c["outcome"] << 228)
            lines.append("%064x" % word)
        return lines

    def save(self, directory):
        self.run_model()
        directory.mkdir(parents=True, exist_ok=True)
        header = "// %s case of acm_backend_tb for K = %d, written by tests/gen_cases.py\n" % (self.name, self.k)

        frame_lines = []
        word_lines = []
        for f in self.expected_frames:
            word = f["first"] | (f["pilot"] << 20) | (f["tag"] << 40) | (f["modcod"] << 48) | (f["tkeep"] << 55)
            word |= (len(f["data"]) << 61) | (len(word_lines) << 72) | (f["group"] << 92) | (f["variant"] << 100)
            frame_lines.append("%032x" % word)
            word_lines.extend("%012x" % d for d in f["data"])

        report_lines = []
        for r in self.expected_reports:
            word = r["cycle"] | ((r["kind"] == "frame") << 20) | ((r["kind"] == "abort") << 21)
            word |= (r["header_error"] << 22) | (r["snr"] << 23) | (r["frame"] << 39) | (r["modcod"] << 47)
            word |= (r["group"] << 54) | (r["variant"] << 62)
            report_lines.append("%016x" % word)

        stim_lines = self.stim_words()
        command_lines = self.command_words()
        last_event = max([len(stim_lines)] + [c["end"] for c in self.commands]
                         + [f["first"] + len(f["data"]) for f in self.expected_frames]
                         + [r["cycle"] for r in self.expected_reports])
        info = [len(stim_lines), len(frame_lines), len(word_lines), len(report_lines), len(command_lines), self.k,
                last_event + 100, PRELUDE + 3]
        if self.axi_phase is not None:
            info.append(self.axi_phase + 1)

        files = {
            "info.hex": ["%08x" % v for v in info],
            "stim.hex": stim_lines,
            "frames.hex": frame_lines,
            "words.hex": word_lines,
            "reports.hex": report_lines,
            "axi.hex": command_lines,
        }
        for name, lines in files.items():
            (directory / name).write_text(header + "".join(line + "\n" for line in lines))
        print("case %s: %d cycles, %d LLR frames, %d reports, %d AXI commands" % (
            self.name, len(stim_lines), len(frame_lines), len(report_lines), len(command_lines)))


# Case builders
def start(case, core=6, axi=8):
    case.idle(PRELUDE)
    case.core_reset(PRELUDE, core)
    case.axi_reset(PRELUDE, axi)


def workload(k):
    case = Case("workload", k, 11)
    case.garbage = False
    start(case)
    case.load_table()

    # Every ordered pair of constellations back to back
    order = de_bruijn(5, 2)
    order.append(order[0])
    case.pad_to(case.axi_free + 20)
    for index, code in enumerate(order):
        modcod = 0x7D if code == 4 and index % 3 == 0 else MODCOD_OF_CODE[code]
        gain = [1.0, 0.99, 0.97, 0.95] if code >= 2 else [0.96] * 4
        case.frame(modcod, amplitude=case.rng.randint(800, 1300), ring_gain=gain,
                   phase_deg=case.rng.uniform(-2.0, 2.0))

    # Read back the results
    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)
    return case


def tracker(k):
    case = Case("tracker", k, 12)
    start(case)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    def settle():
        case.idle(SETTLE_FRAME + 10)
        case.read_core(at=case.now - 5)
        case.pad_to(case.axi_free + 10)

    # 8PSK then 64APSK, 16APSK then 64APSK
    case.frame(0x4B, ring_gain=[0.9] * 4, snr_db=20.0)
    case.frame(0x26, ring_gain=[1.0, 0.97, 0.93, 0.88], snr_db=26.0)
    settle()
    case.frame(0x13, ring_gain=[1.0, 0.92, 1.0, 1.0], snr_db=20.0)
    case.frame(0x26, ring_gain=[1.02, 0.95, 0.9, 0.86], snr_db=26.0)
    settle()

    # Low amplitude and a header error update nothing
    case.frame(0x26, amplitude=140, ring_gain=[0.8] * 4, snr_db=26.0)
    case.frame(0x5A, ring_gain=[1.0, 0.94, 0.9, 1.0], snr_db=22.0)
    settle()
    case.write(CONTROL, 0xFFFF)
    case.read(CONTROL)
    case.pad_to(case.axi_free + 80)
    case.frame(0x13, ring_gain=[0.85, 0.85, 1.0, 1.0], snr_db=20.0)
    case.idle(200)
    case.write(CONTROL, CONTROL_RESET)
    case.pad_to(case.axi_free + 80)
    case.frame(0x13, snr_db=20.0)
    settle()

    # Factors out of range and an empty ring
    case.frame(0x4B, ring_gain=[0.6] * 4, snr_db=20.0)
    case.frame(0x13, ring_gain=[1.0, 0.5, 1.0, 1.0], snr_db=22.0)
    case.frame(0x4B, ring_gain=[1.3] * 4, amplitude=900, snr_db=20.0)
    settle()
    return case


def noise(k):
    case = Case("noise", k, 13)
    start(case)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    # Noiseless frames, at and below SNR saturation
    for modcod, amplitude in [(0x13, 1200), (0x26, 1000), (0x04, 1023)]:
        case.frame(modcod, amplitude=amplitude, snr_db=None)

    # Zero-signal pilots
    case.frame(0x26, pilots=[(0, 0)] * 32, snr_db=24.0)

    # Noise power from rounding, and around the floor
    for target in [31, model.N_FLOOR - 1, model.N_FLOOR, model.N_FLOOR + 7, 3 * model.N_FLOOR + 7]:
        pilots = noise_pilots(1024, target)
        if exact_noise(pilots) != target:
            raise ValueError("pilot search failed for %d" % target)
        case.frame(0x5A, pilots=pilots, snr_db=30.0)

    # Pilots on the negative I and on the Q axis
    case.frame(0x4B, pilots=[(-1000 + (n % 3), n % 2) for n in range(32)], snr_db=15.0)
    case.frame(0x13, pilots=[(n % 2, 1000 - (n % 5)) for n in range(32)], snr_db=15.0)

    # Heavy noise, then pilots at full scale
    case.frame(0x04, snr_db=0.0)
    case.frame(0x26, pilots=[(2047, -2048)] * 16 + [(-2048, 2047)] * 16, snr_db=24.0)

    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)

    # Each header at its own HDR_MIN, which passes, then one above it
    for modcod, amplitude, snr_db in [(0x26, 1024, 12.0), (0x4B, 300, 18.0), (0x13, 2000, 20.0), (0x04, 40, 30.0),
                                      (0x5A, 1024, 6.0), (0x7D, 700, 9.0), (0x04, 1500, 2.0), (0x13, 128, 14.0)]:
        symbols = case.draw(modcod, amplitude=amplitude, snr_db=snr_db)
        level = header_peak(symbols) >> 2
        case.set_control(level)
        case.frame(modcod, symbols=symbols, check=False)
        case.set_control(level + 1)
        case.frame(modcod, symbols=symbols, check=False)

    # The last codeword (u = 63) of either sign, whose correlation is the
    # last one compared, at its own HDR_MIN and one above it
    for modcod in [0x3F, 0x7F]:
        case.set_entry(modcod, 2, RADII[2])
        case.pad_to(case.axi_free + 20)
        symbols = case.draw(modcod, code=2, radii=RADII[2], amplitude=1024, snr_db=20.0)
        level = header_peak(symbols) >> 2
        for value in [level, level + 1]:
            case.set_control(value)
            case.frame(modcod, symbols=symbols, check=value == level)

    # A CONTROL change after the header decision acts from the next frame
    symbols = case.draw(0x5A, amplitude=900, snr_db=15.0)
    level = header_peak(symbols) >> 2
    case.set_control(level)
    for offset in [LATE_CONTROL, 250, 300, 700]:
        for value in [level + 1, level]:
            tuser = case.frame(0x5A, symbols=symbols)
            case.write(CONTROL, value, at=tuser + offset, late=True)

    # Two codewords nearly tied, the smaller u taken on an exact tie
    case.set_control(CONTROL_RESET)
    for first, second in [(0x13, 0x26), (0x5A, 0x4B), (0x04, 0x7D), (0x26, 0x5A), (0x7D, 0x13), (0x4B, 0x04)]:
        for a, b, sigma in [(400, 400, 0.0), (400, 400, 2.0), (401, 400, 2.0), (400, 401, 2.0)]:
            header = tie_header(case.rng, first, second, a, b, sigma)
            case.frame(first, header=header, snr_db=20.0, check=False)

    # Ties of opposite sign with tvalid gaps in the header
    for a, b, sigma in [(500, 500, 0.0), (500, 499, 0.0), (499, 500, 0.0), (500, 500, 3.0)]:
        header = tie_header(case.rng, 0x13, 0x5A, a, b, sigma)
        case.frame(0x13, header=header, snr_db=20.0, check=False, gaps=0.3)

    # Headers lost in noise, with any modcod
    for _ in range(8):
        case.frame(case.rng.randrange(128), code=0, radii=RADII[0], amplitude=300, snr_db=-12.0, check=False)

    # Data spread evenly over the disc, at scales that seldom saturate
    for modcod, snr_db in [(0x26, 12.0), (0x7D, 16.0), (0x5A, 10.0), (0x13, 10.0), (0x4B, 9.0), (0x04, 7.0)]:
        _, radii = TABLE[modcod]
        case.frame(modcod, snr_db=snr_db, data=disc_data(case.rng, 1.15 * max(radii)))

    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)
    return case


def table(k):
    case = Case("table", k, 14)
    start(case)
    case.load_table()
    case.set_entry(0x26, 3, RADII[3])
    case.pad_to(case.axi_free + 20)

    # Rewrites at the capture edge and next to it, at low amplitude so that no factor moves
    for scene, offset in enumerate([-4, -3, -2, -1, 0, 1, 2, 3]):
        capture = case.now + model.CAPTURE_SYMBOL + model.CAPTURE_DELAY
        code = 4 if scene % 2 == 0 else 3
        case.timed_entry(0x26, code, RADII[code], capture, offset)
        case.frame(0x26, code=4, amplitude=140, snr_db=24.0)

    # Entries that become valid at the capture edge
    for modcod, offset in [(0x0F, -4), (0x10, -3), (0x12, -1), (0x14, 1)]:
        capture = case.now + model.CAPTURE_SYMBOL + model.CAPTURE_DELAY
        case.timed_entry(modcod, 2, RADII[2], capture, offset)
        case.frame(modcod, code=2, radii=RADII[2], amplitude=140, snr_db=22.0)

    # Invalid and reserved entries are reported like header errors
    case.set_entry(0x31, 5, RADII[4])
    case.set_entry(0x32, 7, RADII[2])
    case.pad_to(case.axi_free + 20)
    case.frame(0x11, code=1, radii=RADII[1], snr_db=20.0)
    case.frame(0x31, code=4, radii=RADII[4], snr_db=24.0)
    case.frame(0x32, code=2, radii=RADII[2], snr_db=20.0)

    # AXI reset in mid-traffic
    case.frame(0x4B)
    case.frame(0x5A)
    third = case.now
    case.axi_reset(third + 100)
    case.load_table(at=third + 400)
    case.frame(0x13)
    case.frame(0x26, code=3)
    case.frame(0x04)
    case.idle(model.LLR_LATENCY + model.DATA_LENGTH + 20)
    return case


def resets(k):
    case = Case("resets", k, 15)

    # Both resets at their minimum length from a random start
    case.idle(PRELUDE)
    case.core_reset(PRELUDE, 4)
    release = case.axi_reset(PRELUDE, 8)
    case.write(CONTROL, CONTROL_RESET, at=release + 1, exact=True, flags=FIRST)
    case.read(CONTROL)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    # Core reset alone in mid-traffic
    case.frame(0x4B, ring_gain=[0.9] * 4, snr_db=20.0)
    case.frame(0x26, snr_db=24.0)
    cut = case.now + 500
    release = case.core_reset(cut)
    case.read(FACTOR + 4, at=release + 1, exact=True)
    case.frame(0x13)
    case.frame(0x4B, ring_gain=[0.9] * 4, snr_db=20.0)
    case.idle(SETTLE_FRAME + 10)
    case.read_core([FACTOR + 4, FRAMES_DEMAPPED, LAST_REPORT], at=case.now - 5)
    case.pad_to(case.axi_free + 10)

    # AXI reset alone in mid-traffic
    case.frame(0x5A)
    sixth = case.now
    release = case.axi_reset(sixth + 150)
    case.read(CONTROL, at=release + 1, exact=True, flags=CHECK | FIRST)
    case.load_table(at=sixth + 420)
    case.frame(0x13)
    case.frame(0x26)
    case.idle(100)

    # Both resets together in mid-traffic
    case.frame(0x04)
    both = case.now + 300
    case.core_reset(both, 4)
    release = case.axi_reset(both, 8)
    case.read(ENTRY_W0 + 8 * 0x13, at=release + 1, exact=True, flags=CHECK | FIRST)
    case.load_table()
    case.frame(0x4B)
    case.pad_to(case.axi_free + 20)
    case.frame(0x13)
    case.idle(SETTLE_FRAME + 10)
    case.read_core([FRAMES_DEMAPPED, HEADER_ERRORS, FACTOR + 8], at=case.now - 5)
    case.pad_to(case.axi_free + 10)

    # Frames that start in the first cycles after rst_n rises
    for delay, full in [(0, False), (1, False), (2, True), (3, False)]:
        release = case.core_reset(case.now, 4)
        case.pad_to(release + delay)
        if full:
            case.frame(0x26)
            case.idle(model.LLR_LATENCY + model.DATA_LENGTH + 20)
        else:
            case.frame(0x26, length=30, tlast_at=29)
            case.idle(40)

    # AXI reset in each cycle of a transfer
    w0, w1 = entry_words(2, RADII[2])
    for offset in range(12):
        case.pad_to(case.axi_free + 10)
        case.write(CONTROL, 0x500 + offset)
        case.write(ENTRY_W0 + 8 * 0x20, w0)
        at = case.axi_free + 10
        if offset % 2:
            case.command(OP_WRITE, ENTRY_W1 + 8 * 0x20, w1, flags=CUT, at=at, exact=True)
        else:
            case.command(OP_READ, CONTROL, flags=CUT, at=at, exact=True)
        release = case.axi_reset(at + offset, 8)
        case.read(ENTRY_W0 + 8 * 0x20, at=release + 1, exact=True, flags=CHECK | FIRST)
        case.read(CONTROL)
    case.pad_to(case.axi_free + 10)
    case.load_table([0x13, 0x26, 0x4B])

    # Core reset in each cycle of a transfer
    for offset in range(12):
        case.pad_to(case.axi_free + 10)
        case.frame(0x13, length=5)
        case.frame(0x26, length=9, tlast_at=8)
        case.idle(SETTLE_ABORT + 10)
        at = case.now
        case.read(FRAMES_ABORTED, at=at, exact=True)
        release = case.core_reset(at + offset, 4)
        case.read(FRAMES_ABORTED, at=release + 1)
    case.pad_to(case.axi_free + 10)

    # Table writes go on through a core reset
    case.set_entry(0x21, 3, RADII[3])
    case.core_reset(case.axi_free - 30, 4)
    case.read(ENTRY_W0 + 8 * 0x21, at=case.axi_free)
    case.read(ENTRY_W1 + 8 * 0x21)
    case.pad_to(case.axi_free + 20)
    case.frame(0x4B, snr_db=20.0)
    case.idle(model.LLR_LATENCY + model.DATA_LENGTH + 20)
    return case


def aborts(k):
    case = Case("aborts", k, 16)
    start(case)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    # An abort that meets a frame report
    case.frame(0x13)
    case.frame(0x26, length=37, tlast_at=36)

    # A burst of aborts across a frame report
    case.pad_to(case.now + 200)
    last = case.frame(0x4B) + model.FRAME_LENGTH - 1
    case.pad_to(last + 33)
    for _ in range(8):
        case.frame(0x04, length=1)
    case.frame(0x5A)

    # Symbol 1119 without tlast, then a frame at once
    case.frame(0x26, tlast=False)
    case.frame(0x13)

    # A new frame before the last one is complete, and tlast with tuser
    case.frame(0x26, length=700)
    case.frame(0x4B, tuser_tlast=True)

    # Early tlast after the header, mid-frame and on symbol 1118
    for position in [64, 500, 1118]:
        case.frame(0x5A, length=position + 1, tlast_at=position)
        case.idle(case.rng.randint(3, 30))
    case.frame(0x13)

    # Abort while the frame before is demapped
    case.frame(0x26, length=201, tlast_at=200)
    case.frame(0x04)

    # Tags wrap after a long burst
    case.idle(50)
    for _ in range(240):
        case.frame(0x13, length=1)
    case.idle(30)
    case.frame(0x26)
    case.idle(SETTLE_FRAME + 10)
    case.read_core([FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS, LAST_REPORT], at=case.now - 5)
    return case


def gaps(k):
    case = Case("gaps", k, 17)
    start(case)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    for modcod in [0x04, 0x26, 0x13, 0x7D, 0x4B, 0x5A]:
        case.frame(modcod, gaps=0.15)
        case.idle(case.rng.choice([0, 1, 2, 7]))
    case.frame(0x26, gaps=0.5)
    case.frame(0x13, long_gap=(1119, 300))
    case.frame(0x5A, long_gap=(320, 64))
    case.frame(0x4B, long_gap=(64, 700))
    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)
    return case


def axi(k):
    case = Case("axi", k, 18)
    start(case)

    # Reset values and unmapped addresses
    for address in [CONTROL, FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS, LAST_REPORT]:
        case.read(address)
    for index in range(model.FACTOR_COUNT + 2):
        case.read(FACTOR + 4 * index)
    for address in [0x414, 0x43C, 0x480, 0x7FC, 0xFFC, ENTRY_W0 + 8 * 0x26, ENTRY_W1 + 8 * 0x26]:
        case.read(address)

    # Every table entry with a pattern, then with its complement in reverse order
    patterns = random.Random(19)
    words = [(patterns.getrandbits(32), patterns.getrandbits(32)) for _ in range(128)]
    for modcod in range(128):
        case.read(ENTRY_W0 + 8 * modcod)
    for modcods, mask in [(range(128), 0), (reversed(range(128)), 0xFFFFFFFF)]:
        for modcod in modcods:
            case.write(ENTRY_W0 + 8 * modcod, words[modcod][0] ^ mask)
            case.write(ENTRY_W1 + 8 * modcod, words[modcod][1] ^ mask)
        for modcod in range(128):
            case.read(ENTRY_W0 + 8 * modcod)
            case.read(ENTRY_W1 + 8 * modcod)
    case.axi_reset(case.axi_free + 10)
    for modcod in range(128):
        case.read(ENTRY_W0 + 8 * modcod)

    # Staged word 0, commit with word 1, one staging register
    w0, w1 = entry_words(4, RADII[4])
    case.write(ENTRY_W0 + 8 * 0x26, w0 | 0xF8000000)
    case.read(ENTRY_W0 + 8 * 0x26)
    case.write(ENTRY_W1 + 8 * 0x26, w1 | 0xFF000000)
    case.read(ENTRY_W0 + 8 * 0x26)
    case.read(ENTRY_W1 + 8 * 0x26)
    case.write(ENTRY_W0 + 8 * 0x13, entry_words(2, RADII[2])[0])
    case.write(ENTRY_W1 + 8 * 0x6E, entry_words(2, RADII[2])[1])
    case.read(ENTRY_W0 + 8 * 0x6E)
    case.read(ENTRY_W0 + 8 * 0x13)

    # Writes to read-only and unmapped addresses
    for address in [FRAMES_DEMAPPED, LAST_REPORT, FACTOR, FACTOR + 40, 0x420, 0x800]:
        case.write(address, 0x5A5A5A5A)
        case.read(address)
    case.write(CONTROL, 0xFFFF1234)
    case.read(CONTROL)

    # Handshake orders
    for aw_delay, w_delay, ready_delay in [(0, 3, 0), (3, 0, 2), (2, 2, 5), (0, 0, READY_EARLY), (1, 4, 1)]:
        case.write(CONTROL, 0x200 + 16 * aw_delay + w_delay, aw_delay=aw_delay, w_delay=w_delay,
                   ready_delay=ready_delay)
        case.read(CONTROL, aw_delay=w_delay, ready_delay=ready_delay)
    for ready_delay in [0, 3, READY_EARLY]:
        case.write_read(CONTROL, 0x300 + ready_delay, CONTROL, ready_delay=ready_delay)
    case.write_read(ENTRY_W0 + 8 * 0x4B, entry_words(1, RADII[1])[0], ENTRY_W0 + 8 * 0x4B)
    case.write_read(ENTRY_W1 + 8 * 0x4B, entry_words(1, RADII[1])[1], ENTRY_W0 + 8 * 0x4B)
    case.write(CONTROL, CONTROL_RESET)
    case.load_table()

    # Traffic that moves the core registers
    case.pad_to(case.axi_free + 20)
    case.frame(0x4B, ring_gain=[0.9] * 4, snr_db=20.0)
    case.frame(0x26, ring_gain=[1.0, 0.96, 0.92, 0.9], snr_db=25.0)
    case.frame(0x13, length=100)
    case.frame(0x0E, code=2, radii=RADII[2], snr_db=20.0)
    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)
    case.write(CONTROL, 0x3FF)

    # Core registers read as reset values in and after a core reset
    at = case.axi_free + 10
    release = case.core_reset(at, 420)
    case.read_core(at=at + 10)
    case.read_core(at=release + 1)
    for address in [ENTRY_W0 + 8 * 0x26, ENTRY_W1 + 8 * 0x26, CONTROL]:
        case.read(address)

    # AXI reset clears CONTROL, the staging register and the valid bits
    case.write(ENTRY_W0 + 8 * 0x5A, 0x03123456)
    release = case.axi_reset(case.axi_free + 10)
    case.write(ENTRY_W1 + 8 * 0x5A, 0x00ABCDEF, at=release + 1, exact=True, flags=FIRST)
    for address in [ENTRY_W0 + 8 * 0x5A, ENTRY_W1 + 8 * 0x5A, ENTRY_W0 + 8 * 0x26, CONTROL]:
        case.read(address)
    case.load_table([0x26])
    case.pad_to(case.axi_free + 20)
    case.frame(0x26, snr_db=24.0)
    case.idle(model.LLR_LATENCY + model.DATA_LENGTH + 20)
    return case


def counters(k):
    case = Case("counters", k, 20)
    case.axi_phase = 0
    start(case)
    case.load_table()
    case.pad_to(case.axi_free + 20)

    # Values that set and clear every bit, with bits 31:16 that the counters ignore
    values = [0xFFFF, 0x8000, 0x7FFF, 0x0003, 0xA5C3, 0x5A3C]
    values += [case.rng.randrange(1, 0x10000) for _ in range(50)]
    values = iter((case.rng.getrandbits(16) << 16) | value for value in values)

    # Write-backs with a frame report in each cycle from e0 to e6
    # The counts read back have long carry chains for the increment before
    # the deduction, and long borrow chains for the decrement that an event
    # on the deduction edge needs.
    demapped_goals = [0xFFFF, 0x7FFF, 0x0FFF, 0x0001, 0x5555, 0xAAAA, 0x00FF]
    errors_goals = [0x3FFF, 0x1FFF, 0x03FF, 0x0100, 0xAAAA, 0x5555, 0x8001]
    modcods = [0x13, 0x26, 0x4B, 0x5A, 0x04, 0x7D, 0x13]
    for offset, modcod, demapped, errors in zip(range(-3, 4), modcods, demapped_goals, errors_goals):
        for address, drawing, goal in [(FRAMES_DEMAPPED, {"modcod": modcod}, demapped),
                                       (HEADER_ERRORS, UNLOADED, errors)]:
            case.pad_to(case.now + (case.now - offset) % 2)
            tuser = case.now
            report = tuser + model.FRAME_LENGTH - 1 + model.REPORT_LATENCY
            case.frame(**drawing)
            case.set_counter(address, goal, at=tuser + 100)
            first = case.read(address, at=tuser + 200)
            case.write_back(first, report - offset)
            case.interval(first, case.read(address, at=report + 20))

    # Two reports between a read and its write-back
    for address, drawing in [(FRAMES_DEMAPPED, {"modcod": 0x26}), (HEADER_ERRORS, UNLOADED)]:
        first = case.read(address, at=case.now + 100)
        case.frame(**drawing)
        case.pad_to(case.now + case.now % 2)
        tuser = case.now
        case.frame(**drawing)
        report = tuser + model.FRAME_LENGTH - 1 + model.REPORT_LATENCY
        case.write_back(first, report)
        case.interval(first, case.read(address, at=report + 20))
    case.pad_to(case.axi_free + 10)

    # Write-backs with an abort report in each cycle from e0 to e6
    for offset, goal in zip(range(-3, 4), [0x7FFF, 0xFFFF, 0x001F, 0x8000, 0x3333, 0xCCCC, 0x0F0F]):
        case.set_counter(FRAMES_ABORTED, goal)
        first = case.read(FRAMES_ABORTED)
        case.pad_to(case.axi_free + 10)
        case.pad_to(case.now + (case.now - offset + 1) % 2)
        tuser = case.now
        case.frame(0x04, length=2, tlast_at=1)
        case.write_back(first, tuser + 1 + model.ABORT_LATENCY - offset)
        case.idle(20)
        case.interval(first, case.read(FRAMES_ABORTED))

    # A write-back inside a run of aborts, one in every cycle
    case.set_counter(FRAMES_ABORTED, 0x0010)
    first = case.read(FRAMES_ABORTED)
    case.pad_to(case.axi_free + 10)
    case.pad_to(case.now + case.now % 2)
    tuser = case.now
    for _ in range(12):
        case.frame(0x04, length=1)
    case.frame(0x04, length=2, tlast_at=1)
    case.write_back(first, tuser + 11)
    case.idle(20)
    case.interval(first, case.read(FRAMES_ABORTED))

    # A read that waits behind a counter write returns the new count
    for address, ready_delay in [(FRAMES_DEMAPPED, 0), (FRAMES_ABORTED, 3), (HEADER_ERRORS, READY_EARLY)]:
        case.write_read(address, next(values), address, ready_delay=ready_delay)
    for aw_delay, w_delay in [(0, 3), (2, 0)]:
        case.write(FRAMES_ABORTED, next(values), aw_delay=aw_delay, w_delay=w_delay)
        case.read(FRAMES_ABORTED)

    # Writes next to the counters change no count
    for address in [LAST_REPORT, 0x414, 0x418, 0x41C, 0x424, 0x444, 0x484, 0x504, 0x604, 0xC04]:
        case.write(address, next(values))
    for address in COUNTERS:
        case.read(address)

    # AXI reset in each cycle of a counter write, from before e0 to after e4
    for number, offset in enumerate(range(-2, 7)):
        address = list(COUNTERS)[number % 3]
        case.pad_to(case.axi_free + 10)
        case.read(address)
        at = case.axi_free + 10
        at += (at - case.axi_phase) % 2
        case.write(address, next(values), at=at, exact=True, flags=CUT)
        release = case.axi_reset(at + ACCEPT_DELAY + offset, 8)
        case.read(address, at=release + 1, exact=True, flags=CHECK | FIRST)

    # A counter write in core reset is answered and changes nothing
    at = case.axi_free + 10
    release = case.core_reset(at, 60)
    case.write(HEADER_ERRORS, next(values), at=at + 10)
    case.read(HEADER_ERRORS)
    case.read(HEADER_ERRORS, at=release + 10)

    # Counters that leave core reset from e1 to e5 take the request only up to e2
    for number, free in enumerate(range(1, 6)):
        address = list(COUNTERS)[number % 3]
        at = case.axi_free + 40
        at += (at - case.axi_phase) % 2
        release = at + ACCEPT_DELAY + free - COUNTER_RELEASE
        case.core_reset(release - 30, 30)
        case.write(address, next(values), at=at, exact=True)
        case.read(address, at=release + 20)

    # Frames after the resets
    case.load_table()
    case.pad_to(case.axi_free + 20)
    case.frame(0x26, snr_db=24.0)
    case.frame(**UNLOADED)
    case.idle(SETTLE_FRAME + 10)
    case.read_core(at=case.now - 5)
    return case


BUILDERS = {
    "workload": workload,
    "tracker": tracker,
    "noise": noise,
    "table": table,
    "resets": resets,
    "aborts": aborts,
    "gaps": gaps,
    "axi": axi,
    "counters": counters,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--k", type=int, default=4, help="candidate count K of the demapper (3 to 6)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", choices=[[]] + list(BUILDERS), help="cases to write (default: all)")
    arguments = parser.parse_args()
    if not 3 <= arguments.k <= 6:
        parser.error("K must lie in 3..6")
    for name in arguments.cases or BUILDERS:
        BUILDERS[name](arguments.k).save(arguments.out / name)


if __name__ == "__main__":
    main()
