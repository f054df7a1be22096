# acm_backend reference model

import math
import random
from collections import namedtuple

# Constants
SOF = 0xF2A74DE452E6B438
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(12))
K_SCALE = 6186702
N_FLOOR = 1 << 20
A_FLOOR = 8192
TRACK_MIN = 64
F_MIN = 1536
F_MAX = 2560
F_ONE = 2048
HDR_MIN_RESET = 0x400

FRAME_LENGTH = 1120
DATA_LENGTH = 1024
LLR_LATENCY = 33
REPORT_LATENCY = 40
ABORT_LATENCY = 3
CAPTURE_SYMBOL = 320
CAPTURE_DELAY = 3
LLR_LIMIT = 31
DELTA_LIMIT = 1 << 17

# Frame counters, in readback order
COUNTER_NAMES = ("frames_demapped", "frames_aborted", "header_errors")
DEMAPPED = 0
ABORTED = 1
ERRORS = 2
COUNTER_MASK = 0xFFFF

# Counter write, in clk edges after the axi_clk edge at which write_accept rises (e0)
HANDSHAKE_DELAY = 2
DEDUCTION_DELAY = 3
RESPONSE_DELAY = 4


def _round_half_away(value):
    if value < 0:
        return -math.floor(-value + 0.5)
    return math.floor(value + 0.5)


COS = [_round_half_away(2048 * math.cos(2 * math.pi * j / 1024)) for j in range(513)]

# Constellations by code
CONSTELLATIONS = {
    0: [(4, 512)],
    1: [(8, 0)],
    2: [(4, 512), (12, 171)],
    3: [(4, 512), (12, 171), (16, 0)],
    4: [(4, 512), (12, 171), (20, 102), (28, 73)],
}
BITS = {0: 2, 1: 3, 2: 4, 3: 5, 4: 6}
NAMES = {0: "QPSK", 1: "8PSK", 2: "16APSK", 3: "32APSK", 4: "64APSK"}
GROUPS = {
    0: [(0, 0), (0, 1), (0, -1), (0, 2)],
    1: [(0, 0), (0, 1), (0, -1), (0, 2)],
    2: [(0, 0), (1, 0), (1, 1), (1, -1)],
    3: [(0, 0), (1, 0), (2, 0), None],
    4: [(0, 0), (1, 0), (2, 0), (3, 0)],
}
FACTOR_BASE = {0: 0, 1: 1, 2: 2, 3: 4, 4: 7}
FACTOR_COUNT = 11


def point_phase(n, ring):
    """Phase of point n of ring (M, o), in 2^-12 turn."""
    points, offset = ring
    return (offset + (8192 * n + points) // (2 * points)) % 4096


def point_table(code):
    """Per point of a constellation: (ring, n, phase, label), point number order."""
    table = []
    for ring_index, ring in enumerate(CONSTELLATIONS[code]):
        for n in range(ring[0]):
            number = len(table)
            table.append((ring_index, n, point_phase(n, ring), number ^ (number >> 1)))
    return table


# Per-ring lookups for the demapper
_RING_PHASES = {}
_RING_LABELS = {}
for _code in CONSTELLATIONS:
    _points = point_table(_code)
    for _ring_index in range(len(CONSTELLATIONS[_code])):
        _RING_PHASES[_code, _ring_index] = [p[2] for p in _points if p[0] == _ring_index]
        _RING_LABELS[_code, _ring_index] = [p[3] for p in _points if p[0] == _ring_index]


def _cordic(x, y, z):
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return x, y, z


def cordic_polar(i, q):
    """Polar conversion of one symbol: (rho, phi) in G input units and 2^-12 turn."""
    if i < 0:
        x, y, z = _cordic(-4 * i, -4 * q, 32768)
    else:
        x, y, z = _cordic(4 * i, 4 * q, 0)
    return (x + 2) >> 2, ((z + 8) >> 4) % 4096


def cordic_magnitude(si, sq):
    """Pilot amplitude a_G from the pilot sums, no guard bits and no rounding."""
    if si < 0:
        x, _, _ = _cordic(-si, -sq, 0)
    else:
        x, _, _ = _cordic(si, sq, 0)
    return x


# Header code
def _parity(value):
    return bin(value).count("1") & 1


def sof_bit(k):
    return (SOF >> k) & 1


def header_codeword(modcod):
    """The 64 header bits of a modcod after SOF scrambling, bit k for symbol k."""
    top = (modcod >> 6) & 1
    low = modcod & 0x3F
    return [top ^ _parity(low & k) ^ sof_bit(k) for k in range(64)]


def header_soft_bits(symbols):
    """Soft bits y_k of header symbols: I for even k, Q for odd k."""
    return [symbols[k][k & 1] for k in range(64)]


def decode_header(soft_bits64, hdr_min):
    """Maximum-likelihood modcod: (modcod, error, |C(u*)|)."""
    values = [-y if sof_bit(k) else y for k, y in enumerate(soft_bits64)]

    # Run the 64-point Hadamard transform
    span = 1
    while span < 64:
        for start in range(0, 64, 2 * span):
            for k in range(start, start + span):
                a, b = values[k], values[k + span]
                values[k], values[k + span] = a + b, a - b
        span *= 2

    # Pick the largest magnitude, lowest index on a tie
    best = 0
    for u in range(1, 64):
        if abs(values[u]) > abs(values[best]):
            best = u
    peak = values[best]
    modcod = best | (64 if peak < 0 else 0)
    magnitude = abs(peak)
    return modcod, (magnitude >> 2) < hdr_min, magnitude


# Pilot estimate
PilotEstimate = namedtuple(
    "PilotEstimate", "si sq sp n n_eff a_g p nn m sh snr rs thr code"
)


def ring_factors(code, factors):
    base = FACTOR_BASE.get(code)
    if base is None:
        return []
    return [factors[base + ring] for ring in range(len(CONSTELLATIONS[code]))]


def pilot_estimate(pilots, code, radii, factors):
    """Noise, amplitude, scale, SNR, scaled radii and thresholds from 32 pilots."""
    si = sum(p[0] for p in pilots)
    sq = sum(p[1] for p in pilots)
    sp = sum(p[0] * p[0] + p[1] * p[1] for p in pilots)
    signal = si * si + sq * sq
    n = 32 * sp - signal
    n_eff = max(n, N_FLOOR)
    a_g = cordic_magnitude(si, sq)

    # Form the reciprocal as mantissa and shift
    p = n_eff.bit_length() - 1
    nn = n_eff >> (p - 11)
    m = K_SCALE // nn
    sh = p + 2
    snr = min(65535, (64 * signal) // n_eff)

    # Scale the radii and set the thresholds
    rs = [0, 0, 0, 0]
    for ring, factor in enumerate(ring_factors(code, factors)):
        rs[ring] = min(8191, (a_g * radii[ring] * factor + (1 << 25)) >> 26)
    thr = [0, 0, 0]
    for ring in range(len(CONSTELLATIONS.get(code, [])) - 1):
        thr[ring] = (rs[ring] + rs[ring + 1] + 1) >> 1
    return PilotEstimate(si, sq, sp, n, n_eff, a_g, p, nn, m, sh, snr, rs, thr, code)


# Soft demapper
def candidate_slots(phi, code, K):
    """Enabled candidate slots as (group, ring, point n, DPHI, cosine)."""
    slots = []
    for group, entry in enumerate(GROUPS[code]):
        if entry is None:
            continue
        ring, shift = entry
        points, offset = CONSTELLATIONS[code][ring]
        phases = _RING_PHASES[code, ring]
        fx = ((phi - offset) % 4096) * points
        first = (fx + (2 - K) * 2048) // 4096
        for t in range(K):
            n = (first + shift * K + t) % points
            dphi = ((phi - phases[n] + 2048) % 4096) - 2048
            slots.append((group, ring, n, dphi, COS[(abs(dphi) + 2) >> 2]))
    return slots


def ring_decision(rho, code, thr):
    return sum(1 for ring in range(len(CONSTELLATIONS[code]) - 1) if rho >= thr[ring])


def llr_scale(delta, m, sh):
    """LLR of DELTA = DMIN(b, 1) - DMIN(b, 0) for scale mantissa m and shift SH."""
    shifted = delta >> (sh - 22)
    limited = max(-DELTA_LIMIT, min(DELTA_LIMIT - 1, shifted))
    value = (limited * m + (1 << 21)) >> 22
    return max(-LLR_LIMIT, min(LLR_LIMIT, value))


def demap(i, q, code, params, K):
    """LLRs of one symbol, with the ring decision and rho: (llrs, h, rho)."""
    rho, phi = cordic_polar(i, q)
    bits = BITS[code]
    rho_squared = rho * rho

    # Keep the least distance per bit value
    best = [[None, None] for _ in range(bits)]
    for _, ring, n, _, cosine in candidate_slots(phi, code, K):
        radius = params.rs[ring]
        product = (rho * radius) >> 8
        distance = rho_squared + radius * radius - ((product * cosine) >> 2)
        label = _RING_LABELS[code, ring][n]
        for b in range(bits):
            value = (label >> b) & 1
            current = best[b][value]
            if current is None or distance < current:
                best[b][value] = distance

    # Scale and saturate
    llrs = []
    for zero, one in best:
        if one is None:
            llrs.append(LLR_LIMIT)
        elif zero is None:
            llrs.append(-LLR_LIMIT)
        else:
            llrs.append(llr_scale(one - zero, params.m, params.sh))
    return llrs, ring_decision(rho, code, params.thr), rho


def pack_llr(llrs, code, tag, modcod, first, last):
    """Output word of one symbol: (tdata, tkeep, tuser, tlast)."""
    tdata = 0
    for lane, value in enumerate(llrs):
        tdata |= (value & 0xFF) << (8 * lane)
    tkeep = (1 << BITS[code]) - 1
    tuser = (tag & 0xFF) | ((modcod & 0x7F) << 8) | (int(bool(first)) << 15)
    return tdata, tkeep, tuser, int(bool(last))


def unpack_llr(tdata, tkeep):
    """Signed LLRs of the lanes that tkeep marks."""
    lanes = []
    for lane in range(6):
        if (tkeep >> lane) & 1:
            byte = (tdata >> (8 * lane)) & 0xFF
            lanes.append(byte - 256 if byte & 0x80 else byte)
    return lanes


# Frame layout
def symbol_part(index):
    """Part of frame symbol index: 'header', 'data' or 'pilot'."""
    if index < 64:
        return "header"
    if 576 <= index < 592 or index >= 1104:
        return "pilot"
    return "data"


def frame_parts(symbols):
    """Header, data and pilot symbols of a 1120-symbol frame."""
    header = symbols[:64]
    data = symbols[64:576] + symbols[592:1104]
    pilots = symbols[576:592] + symbols[1104:1120]
    return header, data, pilots


def entry_usable(entry):
    valid, code, _ = entry
    return bool(valid) and code in CONSTELLATIONS


def demap_data(data, code, params, K, tag, modcod):
    """LLR words and ring decisions of a frame's 1024 data symbols."""
    words = []
    decisions = []
    for d, (i, q) in enumerate(data):
        llrs, ring, rho = demap(i, q, code, params, K)
        tdata, tkeep, tuser, tlast = pack_llr(llrs, code, tag, modcod, d == 0, d == DATA_LENGTH - 1)
        words.append({"index": d, "tdata": tdata, "tkeep": tkeep, "tuser": tuser, "tlast": tlast})
        decisions.append((ring, rho))
    return words, decisions


def demap_frame(frame_symbols_1120, entry, factors, K, tag, modcod=None):
    """LLR words a frame gets with a given entry (valid, code, radii), or [] if unusable.

    The modcod in tuser is decoded from the frame's header unless given."""
    if not entry_usable(entry):
        return []
    header, data, pilots = frame_parts(frame_symbols_1120)
    if modcod is None:
        modcod = decode_header(header_soft_bits(header), 0)[0]
    _, code, radii = entry
    params = pilot_estimate(pilots, code, radii, factors)
    words, _ = demap_data(data, code, params, K, tag, modcod)
    return words


# Ring tracker
class Tracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.factors = [F_ONE] * FACTOR_COUNT

    def update(self, code, radii, a_g, decisions, enabled):
        """Apply one frame's decisions; returns the indices whose factor changed."""
        if not enabled or a_g < A_FLOOR or code not in CONSTELLATIONS:
            return []
        rings = len(CONSTELLATIONS[code])
        counts = [0] * 4
        sums = [0] * 4
        for ring, rho in decisions:
            counts[ring] += 1
            sums[ring] += rho

        changed = []
        for ring in range(rings):
            if counts[ring] < TRACK_MIN or radii[ring] == 0:
                continue
            quotient = (sums[ring] << 26) // (counts[ring] * a_g * radii[ring])
            if F_MIN <= quotient <= F_MAX:
                index = FACTOR_BASE[code] + ring
                if self.factors[index] != quotient:
                    changed.append(index)
                self.factors[index] = quotient
        return changed


# Transmitter
def _saturate12(value):
    return max(-2048, min(2047, _round_half_away(value)))


def inverse_gray(label):
    number = 0
    while label:
        number ^= label
        label >>= 1
    return number


class Transmitter:
    def __init__(self, seed=0):
        self.rng = random.Random(seed)

    def _send(self, real, imag, rotation, sigma):
        value = complex(real, imag) * rotation
        if sigma:
            value += complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
        return _saturate12(value.real), _saturate12(value.imag)

    def frame(self, modcod, code, radii, amplitude, snr_db=None, ring_gain=None, phase_deg=0.0):
        """One frame of 1120 (i, q) symbols and its 1024 data labels.

        snr_db is the pilot power over the complex noise variance (None: no noise)."""
        rotation = complex(math.cos(math.radians(phase_deg)), math.sin(math.radians(phase_deg)))
        sigma = 0.0
        if snr_db is not None:
            sigma = amplitude / math.sqrt(2 * 10 ** (snr_db / 10))
        gains = ring_gain or [1.0] * 4
        points = point_table(code)
        bits = BITS[code]

        # Send the header
        symbols = []
        for k, bit in enumerate(header_codeword(modcod)):
            level = -amplitude if bit else amplitude
            if k & 1:
                symbols.append(self._send(0, level, rotation, sigma))
            else:
                symbols.append(self._send(level, 0, rotation, sigma))

        # Send data and pilots
        labels = []
        for index in range(64, FRAME_LENGTH):
            if symbol_part(index) == "pilot":
                symbols.append(self._send(amplitude, 0, rotation, sigma))
                continue
            label = self.rng.randrange(1 << bits)
            ring, _, phase, _ = points[inverse_gray(label)]
            magnitude = radii[ring] / 1024 * amplitude * gains[ring]
            angle = 2 * math.pi * phase / 4096
            symbols.append(self._send(magnitude * math.cos(angle), magnitude * math.sin(angle), rotation, sigma))
            labels.append(label)
        return symbols, labels


def frame_cycles(symbols):
    """Input cycles (tvalid, tuser, tlast, i, q) of one frame at full rate."""
    last = len(symbols) - 1
    return [(1, k == 0, k == last, i, q) for k, (i, q) in enumerate(symbols)]


# Frame counters
def report_counter(report):
    """Counter that a report at the status ports adds one to, or None."""
    if report["kind"] == "abort":
        return ABORTED
    if report["kind"] == "frame":
        return ERRORS if report["header_error"] else DEMAPPED
    return None


def count_edge(count, event, deduction):
    """A counter after one clk edge: the edge's event is added and its deduction taken."""
    return (count + event - deduction) & COUNTER_MASK


def count_reports(counts, reports, deductions=(), last=None):
    """Counters after the reports and deductions of the clk edges up to last (all when None).

    deductions holds (edge, counter, value) with the counter's index."""
    edges = {}

    def step(edge):
        return edges.setdefault(edge, [[0, None] for _ in COUNTER_NAMES])

    for report in reports:
        index = report_counter(report)
        if index is not None and (last is None or report["cycle"] <= last):
            step(report["cycle"])[index][0] += 1
    for edge, index, value in deductions:
        if last is None or edge <= last:
            if step(edge)[index][1] is not None:
                raise ValueError("two deductions from %s at edge %d" % (COUNTER_NAMES[index], edge))
            step(edge)[index][1] = value & COUNTER_MASK

    counts = list(counts)
    for edge in sorted(edges):
        for index, (event, value) in enumerate(edges[edge]):
            if event > 1:
                raise ValueError("two events for %s at edge %d" % (COUNTER_NAMES[index], edge))
            counts[index] = count_edge(counts[index], event, value or 0)
    return counts


def counter_write(accept_edge, axi_reset=None, core_reset_edges=()):
    """Deduction edge and response edge of a counter write, each None where it does not happen.

    accept_edge is the axi_clk edge e0 at which write_accept rises. axi_reset is the
    cycle in which axi_rst_n falls, after that cycle's clk edge. core_reset_edges holds
    the clk edges at which the counters are held in core reset."""
    handshake = accept_edge + HANDSHAKE_DELAY
    if axi_reset is not None and axi_reset < handshake:
        return None, None

    # counter_taken resets high and must sample the request low at the handshake
    # edge, so a counter still in core reset at that edge ignores the request.
    deduction = accept_edge + DEDUCTION_DELAY
    if handshake in core_reset_edges or deduction in core_reset_edges:
        deduction = None

    # bvalid rises on the next axi_clk edge, unless the AXI reset holds it low
    response = accept_edge + RESPONSE_DELAY
    if axi_reset is not None and axi_reset < response:
        response = None
    return deduction, response


# Receiver
class RunResult:
    def __init__(self):
        self.llr_words = []
        self.reports = []
        self.frames = []
        self.factors_after = []
        self.frames_demapped = 0
        self.frames_aborted = 0
        self.header_errors = 0
        self.last_report = 0


class Receiver:
    def __init__(self, K=4):
        self.K = K
        self.hdr_min = HDR_MIN_RESET
        self.table = {}
        self.tracker = Tracker()
        self.reset()

    def reset(self):
        """Core reset: tag, tracker, counters and LAST_REPORT; the table and hdr_min stay."""
        self.tag = 0
        self.tracker.reset()
        self.frames_demapped = 0
        self.frames_aborted = 0
        self.header_errors = 0
        self.last_report = 0

    @property
    def factor_readback(self):
        return list(self.tracker.factors)

    def _entry(self, modcod):
        return self.table.get(modcod, (0, 0, [0, 0, 0, 0]))

    def run(self, cycles, table_changes=None, deductions=()):
        """Run input cycles (tvalid, tuser, tlast, i, q), cycle 0 first.

        table_changes is a dict {cycle: (modcod, entry)} (or a list of them per
        cycle) committed before the capture edge E of frames with E after that
        cycle, or a callable f(E, modcod) returning the entry a frame sees.
        deductions holds the (edge, counter, value) of counter writes."""
        result = RunResult()
        changes = []
        if isinstance(table_changes, dict):
            for cycle in sorted(table_changes):
                value = table_changes[cycle]
                for change in value if isinstance(value, list) else [value]:
                    changes.append((cycle, change[0], change[1]))
        lookup = table_changes if callable(table_changes) else None
        pending = 0

        frame = None
        frame_reports = {}
        aborts = {}

        def abort(cycle, tag):
            aborts[cycle + ABORT_LATENCY] = {
                "cycle": cycle + ABORT_LATENCY, "kind": "abort", "frame": tag,
                "modcod": 0, "snr": 0, "header_error": 0,
            }

        for cycle, (tvalid, tuser, tlast, i, q) in enumerate(cycles):
            if not tvalid:
                continue

            # Open a frame on tuser
            if tuser:
                if frame is not None:
                    abort(cycle, frame["tag"])
                frame = {"tag": self.tag, "symbols": [], "entry": None}
                self.tag = (self.tag + 1) & 0xFF
            elif frame is None:
                continue

            frame["symbols"].append((i, q))
            index = len(frame["symbols"]) - 1

            # Decode the header
            if index == 63:
                frame["header"] = decode_header(header_soft_bits(frame["symbols"]), self.hdr_min)

            # Capture the table entry
            if index == CAPTURE_SYMBOL:
                edge = cycle + CAPTURE_DELAY
                while pending < len(changes) and changes[pending][0] < edge:
                    self.table[changes[pending][1]] = changes[pending][2]
                    pending += 1
                modcod = frame["header"][0]
                entry = lookup(edge, modcod) if lookup else None
                frame["entry"] = entry if entry is not None else self._entry(modcod)

            # Close the frame
            if index == FRAME_LENGTH - 1:
                if tlast:
                    self._complete(frame, cycle, result, frame_reports)
                else:
                    abort(cycle, frame["tag"])
                frame = None
            elif tlast and not tuser:
                abort(cycle, frame["tag"])
                frame = None

        # Apply the remaining table changes
        for _, modcod, entry in changes[pending:]:
            self.table[modcod] = entry

        # Count the reports at the status ports, with the deductions
        result.reports = _merge_reports(frame_reports, aborts)
        counts = [getattr(self, name) for name in COUNTER_NAMES]
        counts = count_reports(counts, result.reports, deductions)
        self.frames_demapped, self.frames_aborted, self.header_errors = counts
        result.factors_after = list(self.tracker.factors)
        result.frames_demapped = self.frames_demapped
        result.frames_aborted = self.frames_aborted
        result.header_errors = self.header_errors
        result.last_report = self.last_report
        return result

    def _complete(self, frame, cycle, result, frame_reports):
        header, data, pilots = frame_parts(frame["symbols"])
        modcod, header_error, _ = frame["header"]
        entry = frame["entry"]
        demapped = not header_error and entry_usable(entry)
        _, code, radii = entry
        params = pilot_estimate(pilots, code if demapped else -1, radii, self.tracker.factors)

        # Demap and track
        if demapped:
            words, decisions = demap_data(data, code, params, self.K, frame["tag"], modcod)
            for word in words:
                word["cycle"] = cycle + LLR_LATENCY + word.pop("index")
            result.llr_words.extend(words)
            self.tracker.update(code, radii, params.a_g, decisions, True)

        # Report the frame
        report = {
            "cycle": cycle + REPORT_LATENCY, "kind": "frame", "frame": frame["tag"],
            "modcod": modcod, "snr": params.snr, "header_error": int(not demapped),
        }
        frame_reports[report["cycle"]] = report
        self.last_report = (
            (report["header_error"] << 31) | (modcod << 24) | (frame["tag"] << 16) | params.snr
        )
        result.frames.append({
            "tag": frame["tag"], "cycle": cycle, "modcod": modcod, "demapped": demapped,
            "header_error": header_error, "entry": entry, "params": params,
            "symbols": frame["symbols"],
        })


def _merge_reports(frame_reports, aborts):
    """Order reports at the status port; an abort that meets a frame report waits."""
    if not frame_reports and not aborts:
        return []
    reports = []
    held = None
    cycle = min(list(frame_reports) + list(aborts))
    end = max(list(frame_reports) + list(aborts)) + 2
    while cycle <= end:
        arriving = aborts.get(cycle)
        report = frame_reports.get(cycle)
        if report is not None:
            reports.append(report)
            if arriving is not None:
                if held is not None:
                    raise RuntimeError("two aborts held at cycle %d" % cycle)
                held = arriving
        elif held is not None:
            reports.append(dict(held, cycle=cycle))
            held = arriving
        elif arriving is not None:
            reports.append(arriving)
        cycle += 1
    return reports
