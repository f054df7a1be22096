# Reference model checks

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import acm_model as model  # noqa: E402

RADII = {
    0: [1024, 0, 0, 0],
    1: [1024, 0, 0, 0],
    2: [421, 1136, 0, 0],
    3: [307, 810, 1424, 0],
    4: [192, 461, 826, 1345],
}


def wrong(reason="deliberately wrong expectation"):
    return pytest.mark.xfail(strict=True, reason=reason)


def phase_error(phi, i, q):
    exact = math.atan2(q, i) / (2 * math.pi) * 4096
    return (phi - exact + 2048) % 4096 - 2048


def pilots_of(symbols):
    return model.frame_parts(symbols)[2]


# Constants
def test_constants_follow_their_definitions():
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(12))
    assert model.ATAN == [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12)]
    assert model.K_SCALE == round(2 ** 24 / gain ** 2)
    assert len(model.COS) == 513
    assert (model.COS[0], model.COS[256], model.COS[512]) == (2048, 0, -2048)


# CORDIC
@pytest.mark.parametrize("gain", [
    pytest.param(model.CORDIC_GAIN, id="gain"),
    pytest.param(1.0, id="no-gain", marks=wrong("rho carries the CORDIC gain")),
])
def test_cordic_polar_matches_atan2_and_hypot(gain):
    rng = random.Random(11)
    points = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4000)]
    points += [(x, y) for x in (-2048, -1, 0, 1, 2047) for y in (-2048, -1, 0, 1, 2047)]
    for i, q in points:
        rho, phi = model.cordic_polar(i, q)
        magnitude = math.hypot(i, q)
        assert 0 <= phi < 4096
        assert abs(rho - gain * magnitude) <= 3, (i, q, rho)
        if magnitude >= 256:
            assert abs(phase_error(phi, i, q)) <= 2, (i, q, phi)
        elif magnitude >= 16:
            assert abs(phase_error(phi, i, q)) <= 8, (i, q, phi)


@pytest.mark.parametrize("tolerance", [8, pytest.param(0, marks=wrong("truncation error is not zero"))])
def test_cordic_magnitude_of_pilot_sums(tolerance):
    rng = random.Random(12)
    for _ in range(2000):
        si, sq = rng.randint(-65536, 65535), rng.randint(-65536, 65535)
        a_g = model.cordic_magnitude(si, sq)
        assert abs(a_g - model.CORDIC_GAIN * math.hypot(si, sq)) <= tolerance, (si, sq, a_g)


# Header
@pytest.mark.parametrize("snr_db, offset", [
    (None, 0),
    (3.0, 0),
    pytest.param(None, 1, marks=wrong("decoded modcod off by one")),
])
def test_header_round_trip_for_every_modcod(snr_db, offset):
    transmitter = model.Transmitter(21)
    for modcod in range(128):
        symbols, _ = transmitter.frame(modcod, 0, RADII[0], 1024, snr_db)
        decoded, error, peak = model.decode_header(model.header_soft_bits(symbols), model.HDR_MIN_RESET)
        assert decoded == (modcod + offset) % 128
        assert not error
        if snr_db is None:
            assert peak == 64 * 1024


@pytest.mark.parametrize("hdr_min, expected", [
    (0x400, False),
    (0x4001, True),
    pytest.param(0x4001, False, marks=wrong("threshold above the peak")),
])
def test_header_error_threshold(hdr_min, expected):
    symbols, _ = model.Transmitter(22).frame(0x55, 0, RADII[0], 1024)
    assert model.decode_header(model.header_soft_bits(symbols), hdr_min)[1] is expected


def test_header_tie_takes_lowest_index():
    modcod, error, peak = model.decode_header([0] * 64, 0)
    assert (modcod, error, peak) == (0, False, 0)


# Noise power
def naive_noise(pilots):
    mean_i = sum(p[0] for p in pilots) // 32
    mean_q = sum(p[1] for p in pilots) // 32
    mean_power = sum(p[0] ** 2 + p[1] ** 2 for p in pilots) // 32
    return 1024 * (mean_power - mean_i ** 2 - mean_q ** 2)


def pilot_sets():
    rng = random.Random(31)
    sets = [
        [(-2048, -2048)] * 32,
        [(2047, -2048)] * 32,
        [(0, 0)] * 31 + [(-1, 0)],
        [(2047, 2047)] * 16 + [(-2048, -2048)] * 16,
    ]
    for _ in range(300):
        center = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        spread = rng.choice([0, 1, 3, 40, 2000])
        sets.append([
            (max(-2048, min(2047, center[0] + rng.randint(-spread, spread))),
             max(-2048, min(2047, center[1] + rng.randint(-spread, spread))))
            for _ in range(32)
        ])
    return sets


@pytest.mark.parametrize("estimator", [
    pytest.param(lambda pilots: model.pilot_estimate(pilots, 0, RADII[0], [model.F_ONE] * 11).n, id="model"),
    pytest.param(naive_noise, id="rounded-means", marks=wrong("rounded means go negative")),
])
def test_noise_never_negative(estimator):
    for pilots in pilot_sets():
        assert estimator(pilots) >= 0, pilots


def test_estimate_fields_stay_in_range():
    for pilots in pilot_sets():
        estimate = model.pilot_estimate(pilots, 4, RADII[4], [model.F_ONE] * 11)
        assert estimate.n_eff >= model.N_FLOOR
        assert 2048 <= estimate.nn < 4096
        assert 0 < estimate.m < 4096
        assert 22 <= estimate.sh <= 36
        assert 0 <= estimate.snr <= 65535
        assert all(0 <= rs <= 8191 for rs in estimate.rs)
        assert estimate.a_g < 1 << 18


@pytest.mark.parametrize("amplitude, phase_deg, snr_db", [
    (1024, 0.0, None),
    (300, 37.0, None),
    (1500, -120.0, None),
    pytest.param(1024, 0.0, 20.0, marks=wrong("noisy pilots exceed the floor")),
])
def test_noiseless_pilots_give_floor(amplitude, phase_deg, snr_db):
    symbols, _ = model.Transmitter(32).frame(3, 0, RADII[0], amplitude, snr_db, phase_deg=phase_deg)
    estimate = model.pilot_estimate(pilots_of(symbols), 0, RADII[0], [model.F_ONE] * 11)
    assert estimate.n_eff == model.N_FLOOR


def test_zero_signal_pilots():
    estimate = model.pilot_estimate([(0, 0)] * 32, 4, RADII[4], [model.F_ONE] * 11)
    assert (estimate.n, estimate.n_eff, estimate.a_g, estimate.snr) == (0, model.N_FLOOR, 0, 0)
    assert estimate.rs == [0, 0, 0, 0]


# Demapper
def exact_point_cases():
    cases = []
    for code in model.CONSTELLATIONS:
        for k in (3, 4, 5, 6):
            cases.append(pytest.param(code, k, 0, id="%s-K%d" % (model.NAMES[code], k)))
    cases.append(pytest.param(4, 4, 1, id="64APSK-flipped", marks=wrong("labels flipped")))
    return cases


@pytest.mark.parametrize("code, k, flip", exact_point_cases())
def test_exact_points_give_their_labels(code, k, flip):
    amplitude = 1024
    pilots = [(amplitude, 0)] * 32
    estimate = model.pilot_estimate(pilots, code, RADII[code], [model.F_ONE] * 11)
    for ring, _, phase, label in model.point_table(code):
        radius = RADII[code][ring] / 1024 * amplitude
        angle = 2 * math.pi * phase / 4096
        i = round(radius * math.cos(angle))
        q = round(radius * math.sin(angle))
        llrs, decided, _ = model.demap(i, q, code, estimate, k)
        assert len(llrs) == model.BITS[code]
        for b, value in enumerate(llrs):
            bit = ((label >> b) & 1) ^ flip
            assert (value < 0 if bit else value > 0), (ring, phase, label, llrs)
        assert decided == ring


def test_psk_windows_cover_every_point():
    for code in (0, 1):
        points = model.CONSTELLATIONS[code][0][0]
        for k in (3, 4, 5, 6):
            for phi in range(0, 4096, 7):
                covered = {slot[2] for slot in model.candidate_slots(phi, code, k)}
                assert covered == set(range(points))


@pytest.mark.parametrize("first, tkeep", [(True, 0b111), pytest.param(False, 0b011, marks=wrong("8PSK has 3 lanes"))])
def test_pack_llr_lanes(first, tkeep):
    tdata, keep, tuser, tlast = model.pack_llr([-31, 5, -1], 1, 0x9A, 0x45, first, True)
    assert keep == tkeep
    assert tdata == 0xFF05E1
    assert tuser == 0x9A | (0x45 << 8) | (int(first) << 15)
    assert tlast == 1
    assert model.unpack_llr(tdata, keep) == [-31, 5, -1]


# Ring tracker
def decisions_for(code, amplitude, gains, count=256):
    a_g = model.cordic_magnitude(32 * amplitude, 0)
    decisions = []
    for ring, radius in enumerate(RADII[code][:len(model.CONSTELLATIONS[code])]):
        rho = round(model.CORDIC_GAIN * amplitude * radius / 1024 * gains[ring])
        decisions += [(ring, rho)] * count
    return a_g, decisions


@pytest.mark.parametrize("code, expected", [
    (1, [1]),
    (2, [2, 3]),
    (4, [7, 8, 9, 10]),
    pytest.param(1, [0, 1], marks=wrong("QPSK factor must stay")),
])
def test_tracker_changes_only_its_own_set(code, expected):
    tracker = model.Tracker()
    a_g, decisions = decisions_for(code, 1024, [0.9, 0.95, 0.85, 0.8])
    changed = tracker.update(code, RADII[code], a_g, decisions, True)
    assert changed == expected
    for index, factor in enumerate(tracker.factors):
        if index in expected:
            assert factor != model.F_ONE
        else:
            assert factor == model.F_ONE


def test_tracker_factor_value_and_limits():
    tracker = model.Tracker()
    a_g, decisions = decisions_for(1, 1024, [0.9])
    tracker.update(1, RADII[1], a_g, decisions, True)
    assert abs(tracker.factors[1] - 0.9 * 2048) <= 4

    # Out of range, too few, disabled or weak frames update nothing
    for gains, count, enabled, amplitude in [
        ([0.7], 256, True, 1024),
        ([0.9], model.TRACK_MIN - 1, True, 1024),
        ([0.95], 256, False, 1024),
        ([0.95], 256, True, 100),
    ]:
        a_g, decisions = decisions_for(1, amplitude, gains, count)
        assert tracker.update(1, RADII[1], a_g, decisions, enabled) == []
    assert abs(tracker.factors[1] - 0.9 * 2048) <= 4


def test_receiver_tracks_compression_across_frames():
    transmitter = model.Transmitter(41)
    receiver = model.Receiver(4)
    receiver.table[0x10] = (1, 1, RADII[1])
    receiver.table[0x20] = (1, 4, RADII[4])
    cycles = []
    for modcod, code, gains in [(0x10, 1, [0.9]), (0x20, 4, [1.0, 1.0, 0.95, 0.9])]:
        symbols, _ = transmitter.frame(modcod, code, RADII[code], 1024, 25.0, ring_gain=gains)
        cycles += model.frame_cycles(symbols)
    result = receiver.run(cycles)
    factors = result.factors_after
    assert abs(factors[1] - 0.9 * 2048) < 20
    assert abs(factors[10] - 0.9 * 2048) < 20
    assert factors[0] == factors[2] == factors[3] == factors[4] == model.F_ONE
    assert receiver.factor_readback == factors


# Receiver timing
def test_receiver_frame_timing_and_tags():
    transmitter = model.Transmitter(51)
    receiver = model.Receiver(4)
    receiver.table[7] = (1, 2, RADII[2])
    first, labels = transmitter.frame(7, 2, RADII[2], 1024)
    second, _ = transmitter.frame(7, 2, RADII[2], 1024)
    cycles = [(0, 0, 0, 0, 0)] * 5 + model.frame_cycles(first) + model.frame_cycles(second)
    result = receiver.run(cycles)

    last_pilot = 5 + 1119
    words = result.llr_words
    assert len(words) == 2048
    assert [w["cycle"] for w in words[:1024]] == list(range(last_pilot + 33, last_pilot + 33 + 1024))
    assert words[0]["tuser"] == (7 << 8) | (1 << 15)
    assert words[1023]["tlast"] == 1
    assert words[1024]["tuser"] & 0xFF == 1
    assert all(w["tkeep"] == 0b1111 for w in words)
    for word, label in zip(words, labels):
        hard = sum(int(v < 0) << b for b, v in enumerate(model.unpack_llr(word["tdata"], word["tkeep"])))
        assert hard == label
    assert [(r["cycle"], r["kind"], r["frame"]) for r in result.reports] == [
        (last_pilot + 40, "frame", 0), (last_pilot + 1120 + 40, "frame", 1)]


@pytest.mark.parametrize("abort_offset, expected", [
    (36, [(39, "abort"), (40, "frame")]),
    (37, [(40, "frame"), (41, "abort")]),
    pytest.param(37, [(40, "abort"), (41, "frame")], marks=wrong("the frame report goes first")),
])
def test_abort_collision_order(abort_offset, expected):
    receiver = model.Receiver(4)
    receiver.table[3] = (1, 0, RADII[0])
    symbols, _ = model.Transmitter(52).frame(3, 0, RADII[0], 1024)
    cycles = model.frame_cycles(symbols)

    # Open a new frame, then abort it with tuser in cycle abort_offset
    cycles += [(0, 0, 0, 0, 0)] * (abort_offset - 2) + [(1, 1, 0, 0, 0), (1, 1, 0, 0, 0)]
    result = receiver.run(cycles)
    assert [(r["cycle"] - 1119, r["kind"]) for r in result.reports] == expected
    abort = [r for r in result.reports if r["kind"] == "abort"][0]
    assert (abort["frame"], abort["snr"], abort["modcod"], abort["header_error"]) == (1, 0, 0, 0)


def test_abort_stream_passes_one_cycle_late():
    receiver = model.Receiver(4)
    receiver.table[3] = (1, 0, RADII[0])
    symbols, _ = model.Transmitter(53).frame(3, 0, RADII[0], 1024)
    cycles = model.frame_cycles(symbols) + [(1, 1, 0, 0, 0)] * 60
    result = receiver.run(cycles)
    aborts = [r for r in result.reports if r["kind"] == "abort"]
    assert len(aborts) == 59
    frame = [r for r in result.reports if r["kind"] == "frame"][0]
    assert frame["cycle"] == 1159
    cycles_seen = [r["cycle"] for r in result.reports]
    assert cycles_seen == sorted(cycles_seen) and len(set(cycles_seen)) == len(cycles_seen)

    # Aborts before the collision are on time, later ones one cycle late
    for report in aborts:
        opened = report["frame"] - 1
        nominal = 1119 + 1 + opened + 1 + 3
        assert report["cycle"] == nominal + (1 if nominal >= 1159 else 0)


def test_abort_rules():
    receiver = model.Receiver(4)
    receiver.table[3] = (1, 0, RADII[0])
    symbols, _ = model.Transmitter(54).frame(3, 0, RADII[0], 1024)
    cycles = model.frame_cycles(symbols)
    early_tlast = list(cycles)
    early_tlast[500] = (1, 0, 1, 0, 0)
    missing_tlast = list(cycles)
    missing_tlast[1119] = (1, 0, 0, 0, 0)
    result = receiver.run(early_tlast + missing_tlast + [(1, 0, 1, 0, 0)])
    assert [(r["kind"], r["frame"], r["cycle"]) for r in result.reports] == [
        ("abort", 0, 503), ("abort", 1, 1120 + 1119 + 3)]
    assert result.llr_words == []
    assert result.frames_aborted == 2


@pytest.mark.parametrize("change_cycle, demapped", [
    (320 + 1, True),
    (320 + 2, True),
    (320 + 3, False),
    pytest.param(320 + 3, True, marks=wrong("commit at E is too late")),
])
def test_entry_commit_before_capture_edge(change_cycle, demapped):
    receiver = model.Receiver(4)
    symbols, _ = model.Transmitter(55).frame(9, 0, RADII[0], 1024)
    result = receiver.run(model.frame_cycles(symbols), {change_cycle: (9, (1, 0, RADII[0]))})
    assert (len(result.llr_words) == 1024) is demapped
    assert result.reports[0]["header_error"] == int(not demapped)
    assert receiver.table[9][0] == 1


def test_demap_frame_matches_receiver():
    receiver = model.Receiver(5)
    entry = (1, 3, RADII[3])
    receiver.table[0x33] = entry
    symbols, _ = model.Transmitter(56).frame(0x33, 3, RADII[3], 900, 18.0)
    result = receiver.run(model.frame_cycles(symbols))
    words = model.demap_frame(symbols, entry, [model.F_ONE] * 11, 5, 0)
    assert [w["tdata"] for w in words] == [w["tdata"] for w in result.llr_words]
    assert model.demap_frame(symbols, (0, 3, RADII[3]), [model.F_ONE] * 11, 5, 0) == []


# Weak 8PSK symbol between the middle points of a constant-bit run
def weak_8psk_llr(K):
    pilots = [(1536, 0)] * 16 + [(512, 0)] * 16
    params = model.pilot_estimate(pilots, 1, [1024, 0, 0, 0], [model.F_ONE] * model.FACTOR_COUNT)
    llrs, _, _ = model.demap(39, 95, 1, params, K)
    return llrs[2]


@pytest.mark.parametrize("K", [3, 4, 5, 6])
def test_weak_8psk_bit_not_saturated(K):
    # The max-log value is 1.05, twice that in output steps
    assert abs(weak_8psk_llr(K) - 2) <= 1


@pytest.mark.xfail(strict=True, reason="one window alone leaves bit 2 without a candidate of value 1")
def test_weak_8psk_bit_saturates_without_idle_groups(monkeypatch):
    monkeypatch.setitem(model.GROUPS, 1, [(0, 0), None, None, None])
    assert abs(weak_8psk_llr(4) - 2) <= 1


# Group 2 of 32APSK and 64APSK: every label has bit 4 set, and the last slot
# never has a cosine above both others, so the group's winner for bit 4 = 1
# never comes from it (the demapper takes the lower slot on a tie)
def strict_winner_phases(code, group, slot, K=3):
    phases = []
    for phi in range(4096):
        cosines = [entry[4] for entry in model.candidate_slots(phi, code, K) if entry[0] == group]
        if all(cosines[slot] > value for t, value in enumerate(cosines) if t != slot):
            phases.append(phi)
    return phases


@pytest.mark.parametrize("code", [3, 4])
@pytest.mark.parametrize("slot", [2, pytest.param(1, marks=wrong("the middle slot is the nearest at most phases"))])
def test_group2_slot_never_strictly_nearest(code, slot):
    ring, _ = model.GROUPS[code][2]
    assert all((label >> 4) & 1 for label in model._RING_LABELS[code, ring])
    assert strict_winner_phases(code, 2, slot) == []


def test_group2_bit4_clear_below_32apsk():
    for code in (0, 1, 2):
        ring, _ = model.GROUPS[code][2]
        assert not any((label >> 4) & 1 for label in model._RING_LABELS[code, ring])


# LLR bit 1: groups 0 and 1 hold a candidate with bit 1 set at every phase
# that groups 2 and 3 give only one value, so the found flag of value 1 does
# not change if pair 3 is replaced by pair 1 (pairs indexed 2 v + h)
def pairs_found(code, phi, K, bit):
    found = [[False, False] for _ in range(4)]
    for group, ring, n, _, _ in model.candidate_slots(phi, code, K):
        found[group][(model._RING_LABELS[code, ring][n] >> bit) & 1] = True
    return [found[2 * h][v] or found[2 * h + 1][v] for v in (0, 1) for h in (0, 1)]


@pytest.mark.parametrize("bit", [1, pytest.param(2, marks=wrong("16APSK at K = 4 leaves groups 0 and 1 without value 1 of bit 2"))])
def test_value_one_of_bit1_found_without_pair_3(bit):
    for code in [code for code in model.CONSTELLATIONS if bit < model.BITS[code]]:
        for k in (3, 4, 5, 6):
            for phi in range(4096):
                found = pairs_found(code, phi, k, bit)
                assert found[2] or found[1] == found[3], (model.NAMES[code], k, phi)


# Frame counters
def reports_at(edges, kind="frame", header_error=0):
    return [{"cycle": edge, "kind": kind, "header_error": header_error} for edge in edges]


@pytest.mark.parametrize("offset", [-3, -2, -1, 0, 1, 2, 3])
def test_report_around_deduction_is_counted_once(offset):
    reports = reports_at([100 + offset])
    deductions = [(100, model.DEMAPPED, 0x1234)]
    counts = model.count_reports([0x1234, 0, 0], reports, deductions)
    assert counts == [1, 0, 0]
    after = model.count_reports([0x1234, 0, 0], reports, deductions, last=100)
    assert after[model.DEMAPPED] == (1 if offset <= 0 else 0)


@pytest.mark.parametrize("kind, header_error, index", [
    ("frame", 0, model.DEMAPPED),
    ("frame", 1, model.ERRORS),
    ("abort", 0, model.ABORTED),
    pytest.param("abort", 0, model.DEMAPPED, marks=wrong("an abort counts in FRAMES_ABORTED")),
])
def test_each_report_counts_in_its_own_counter(kind, header_error, index):
    counts = model.count_reports([7, 7, 7], reports_at([5, 6], kind, header_error), [(5, index, 3)])
    assert counts[index] == 6
    assert [value for other, value in enumerate(counts) if other != index] == [7, 7]


@pytest.mark.parametrize("count, event, value, expected", [
    (0xFFFF, 1, 0, 0x0000),
    (0x0000, 0, 1, 0xFFFF),
    (0x0005, 1, 0xFFFF, 0x0007),
    (0x8000, 1, 0x8000, 0x0001),
    pytest.param(0x8000, 1, 0x8000, 0x0000, marks=wrong("the event of the deduction edge is kept")),
])
def test_count_edge_wraps(count, event, value, expected):
    assert model.count_edge(count, event, value) == expected


def test_two_deductions_on_one_edge_are_refused():
    with pytest.raises(ValueError):
        model.count_reports([0, 0, 0], [], [(9, model.ABORTED, 1), (9, model.ABORTED, 2)])


def test_write_back_leaves_the_aborts_since_the_read():
    # Twelve one-symbol frames in a row: each tuser aborts the frame before it
    receiver = model.Receiver(4)
    receiver.frames_aborted = 0x4321
    cycles = [(0, 0, 0, 0, 0)] * 4 + [(1, 1, 0, 0, 0)] * 12 + [(1, 0, 1, 0, 0)]
    result = receiver.run(cycles, deductions=[(12, model.ABORTED, 0x4321)])
    edges = [r["cycle"] for r in result.reports]
    assert edges == list(range(8, 20))
    assert result.frames_aborted == len(edges)


@pytest.mark.parametrize("reset, expected", [
    (None, (103, 104)),
    (98, (None, None)),
    (100, (None, None)),
    (101, (None, None)),
    (102, (103, None)),
    (103, (103, None)),
    (104, (103, 104)),
    (105, (103, 104)),
    pytest.param(101, (103, None), marks=wrong("an AXI reset before the handshake leaves no request")),
])
def test_counter_write_cut_by_axi_reset(reset, expected):
    assert model.counter_write(100, axi_reset=reset) == expected


@pytest.mark.parametrize("free, deducts", [
    (1, True),
    (2, True),
    (3, False),
    (4, False),
    (5, False),
    pytest.param(3, True, marks=wrong("counter_taken resets high, so a request on the release edge is ignored")),
])
def test_counter_write_at_core_release(free, deducts):
    held = set(range(60, 100 + free))
    deduction, response = model.counter_write(100, core_reset_edges=held)
    assert (deduction == 100 + model.DEDUCTION_DELAY) is deducts
    assert response == 100 + model.RESPONSE_DELAY
