# =============================================================================
# test_model.py  Self-test of the reference model
# =============================================================================

import cmath
import math
import random
import re
import sys
import tempfile
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import spc_model as spc  # noqa: E402

ITERATIONS = spc.read_iterations()
FULL_SCALE = [-32768, -32767, -1, 0, 1, 32767]
TURN = 1 << 32


# =============================================================================
# Helpers
# =============================================================================

def float_rotation(i, q, phase):
    value = 0.5 * complex(i, q) * cmath.exp(-2j * math.pi * phase / TURN)
    return value.real, value.imag


def rotation_bound(iterations):
    # output rounding and shift truncation, plus the angle left after the
    # last micro-rotation applied to the largest halved magnitude
    residual = spc.atan_table(iterations)[-1] * 2 * math.pi / TURN
    return 1.2 + 23171 * residual


def header(range_bin, curvature=0):
    return (1, 1, (range_bin & 0xFFF) | ((curvature & spc.MASK32) << 16))


def line(range_bin, pixels, count=spc.BEATS, curvature=0):
    beats = spc.input_beats(pixels)[:count]
    return [header(range_bin, curvature)] + [(1, 0, beat) for beat in beats]


def idle(count):
    return [(0, 0, 0)] * count


def constant_pixels(i, q):
    return [spc.pack_pixel(i, q)] * spc.PIXELS


def merged_values(merged):
    values = []
    for beat in merged.beats:
        values.append(spc.unpack_pixel(beat & spc.MASK32))
        values.append(spc.unpack_pixel(beat >> 32))
    return values


def exponent_of(merged):
    return (merged.header >> 12) & 0xF


def run_bin(pixels_by_pass, setup=(), broken=()):
    """One bin of group 0 with sixteen passes, returns the model."""
    stimulus = []
    for s, pixels in enumerate(pixels_by_pass):
        if s in broken:
            stimulus += line(0, pixels, count=100) + idle(3)
        else:
            stimulus += line(0, pixels)
    stimulus += idle(8)
    return spc.run(stimulus, [(spc.ADDR_CONTROL, 1)] + list(setup))


def sum_error(merged, rotated_passes):
    """Largest difference between merged * 2^E and the sum of the passes."""
    scale = 1 << exponent_of(merged)
    worst = 0.0
    for pixel, (i, q) in enumerate(merged_values(merged)):
        total = sum(complex(*values[pixel]) for values in rotated_passes)
        worst = max(worst, abs(i * scale - total.real),
                    abs(q * scale - total.imag))
    return worst


def sum_tolerance(merged):
    # one step of the final scale for each pass, plus the rotator error
    return 16 * 2 ** exponent_of(merged) + 20


def rotated(pixels, phase=0):
    return [float_rotation(*spc.unpack_pixel(word), phase) for word in pixels]


# =============================================================================
# Package constants
# =============================================================================

def test_iterations_from_package():
    assert 14 <= ITERATIONS <= 20
    with tempfile.TemporaryDirectory() as folder:
        package = Path(folder) / "spc_pkg.sv"
        package.write_text("package spc_pkg;\n"
                           "  // localparam int CORDIC_ITERATIONS = 18;\n"
                           "endpackage\n")
        try:
            spc.read_iterations(package)
        except RuntimeError:
            pass
        else:
            raise AssertionError("a package without the parameter passed")
        try:
            spc.read_iterations(Path(folder) / "missing.sv")
        except RuntimeError:
            pass
        else:
            raise AssertionError("a missing package passed")


def test_constants_match_package():
    assert spc.atan_table() == spc.read_atan_table()
    text = spc.read_package()
    assert re.search(r"GAIN\s*=\s*15'd(\d+)", text).group(1) == str(spc.GAIN)
    identity = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", text).group(1)
    assert int(identity.replace("_", ""), 16) == spc.ID_VALUE == 0x53504302


# =============================================================================
# Rotator
# =============================================================================

def test_rotator_against_float():
    rng = random.Random(11)
    for iterations in range(14, 21):
        rotator = spc.Rotator(iterations)
        bound = rotation_bound(iterations)
        samples = 40000 if iterations == ITERATIONS else 4000
        for _ in range(samples):
            i = rng.randint(-32768, 32767)
            q = rng.randint(-32768, 32767)
            if rng.random() < 0.3:
                phase = (rng.randrange(16) << 28) + rng.randint(-2, 2)
            else:
                phase = rng.getrandbits(32)
            phase &= spc.MASK32
            out_i, out_q = rotator.rotate(i, q, phase)
            float_i, float_q = float_rotation(i, q, phase)
            assert abs(out_i - float_i) <= bound, (iterations, i, q, phase)
            assert abs(out_q - float_q) <= bound, (iterations, i, q, phase)


def test_halving_scale():
    rotator = spc.Rotator(ITERATIONS)
    rng = random.Random(12)
    ratios = []
    for _ in range(20000):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        magnitude = abs(complex(i, q))
        if magnitude < 8000:
            continue
        out = rotator.rotate(i, q, rng.getrandbits(32))
        ratios.append(abs(complex(*out)) / magnitude)
    mean = sum(ratios) / len(ratios)
    assert abs(mean - 0.5) < 2e-4, mean
    assert min(ratios) > 0.499 and max(ratios) < 0.501
    out_i, out_q = rotator.rotate(20000, -20000, 0)
    assert abs(out_i - 10000) <= 1 and abs(out_q + 10000) <= 1


def test_full_scale_never_clips():
    rotator = spc.Rotator(ITERATIONS)
    phases = set()
    for step in range(512):
        for delta in (-1, 0, 1):
            phases.add(((step << 23) + delta) & spc.MASK32)
    limit = 2 ** 14.5
    for i in FULL_SCALE:
        for q in FULL_SCALE:
            for phase in phases:
                out_i, out_q = rotator.rotate(i, q, phase)
                assert abs(out_i) < limit and abs(out_q) < limit


# =============================================================================
# Merge and block floating point
# =============================================================================

def test_merge_steps_by_hand():
    # (incoming I, expected E, expected written I); Q is the negation
    steps = [(100, 0, 100), (7, 1, 54), (20000, 1, 10054),
             (16000, 1, 18054), (3, 2, 9028), (6, 2, 9030)]
    written_q = [-100, -53, -10053, -18053, -9028, -9029]
    incoming_q = [-100, -7, -20000, -16001, -3, -6]
    state = spc.BinState()
    stored = [(0, 0)] * spc.PIXELS
    for (value, exponent, expected), q_in, q_out in zip(steps, incoming_q,
                                                          written_q):
        incoming = [(value, q_in)] + [(0, 0)] * (spc.PIXELS - 1)
        stored, saturated = spc.merge_line(state, stored, incoming)
        assert (state.exponent, stored[0]) == (exponent, (expected, q_out))
        assert saturated == 0


def test_saturation_guard_counts_pairs():
    state = spc.BinState()
    state.complete = 2
    stored = [(32767, -32768)] * spc.PIXELS
    incoming = [(32767, -32768)] * spc.PIXELS
    written, saturated = spc.merge_line(state, stored, incoming)
    assert state.exponent == 0
    assert saturated == spc.BEATS
    assert written[0] == (32767, -32768)


def test_in_phase_full_scale_exponent():
    # diagonal full-scale pixels turned onto the I axis by 1/8 turn
    pixels = constant_pixels(-32768, -32768)
    setup = [(spc.offset_address(s), 1 << 29) for s in range(spc.PASSES)]
    setup += [(spc.table_address(word), 0) for word in range(32)]
    model = run_bin([pixels] * spc.PASSES, setup)
    assert len(model.outputs) == 1
    assert exponent_of(model.outputs[0]) in (5, 6)
    assert model.saturations == 0

    # left diagonal they peak at 16384 a component and end one lower
    model = run_bin([pixels] * spc.PASSES,
                    [(spc.table_address(word), 0) for word in range(32)])
    assert exponent_of(model.outputs[0]) == 4
    assert model.saturations == 0


def test_dim_then_bright_does_not_saturate():
    rng = random.Random(13)
    passes = []
    for s in range(spc.PASSES):
        level = 16000 if s == 0 else 30000
        passes.append([spc.pack_pixel(rng.choice((-1, 1)) * level,
                                      rng.choice((-1, 1)) * level)
                       for _ in range(spc.PIXELS)])
    model = run_bin(passes, [(spc.table_address(word), 0)
                             for word in range(32)])
    assert model.saturations == 0
    merged = model.outputs[0]
    assert sum_error(merged, [rotated(p) for p in passes]) \
        <= sum_tolerance(merged)


def assert_same_as_absent(passes, broken):
    """A broken pass must leave the bin as if it had never been sent."""
    zero_table = [(spc.table_address(word), 0) for word in range(32)]
    model = run_bin(passes, zero_table, broken={broken})
    received = [p for s, p in enumerate(passes) if s != broken]
    stimulus = []
    for pixels in received:
        stimulus += line(0, pixels)
    reference = spc.run(stimulus + idle(8),
                        [(spc.ADDR_CONTROL, 1)] + zero_table)
    assert reference.outputs == []
    merged = model.outputs[0]
    assert merged_values(merged) == reference.partial[0]
    assert exponent_of(merged) == reference.bins[0].exponent
    return model


def test_broken_pass_zero_sums_fifteen_passes():
    rng = random.Random(14)
    passes = [[spc.pack_pixel(rng.randint(-12000, 12000),
                              rng.randint(-12000, 12000))
               for _ in range(spc.PIXELS)] for _ in range(spc.PASSES)]
    model = assert_same_as_absent(passes, 0)
    merged = model.outputs[0]
    assert (merged.header >> 16) & 1
    tolerance = sum_tolerance(merged)
    received = [rotated(p) for p in passes[1:]]
    assert sum_error(merged, received) <= tolerance
    assert sum_error(merged, [rotated(p) for p in passes]) > 10 * tolerance


def test_broken_pass_one_leaves_second_line():
    # H stays clear, so only the n = 1 rule shifts the stored line
    rng = random.Random(19)
    passes = [[spc.pack_pixel(rng.randint(-9000, 9000),
                              rng.randint(-9000, 9000))
               for _ in range(spc.PIXELS)] for _ in range(spc.PASSES)]
    model = assert_same_as_absent(passes, 1)
    exponents = {record.pass_number: record.exponent
                 for record in model.merges}
    assert exponents[0] == 0 and exponents[2] == 1


def test_broken_pass_three_keeps_weight():
    rng = random.Random(15)
    angles = [rng.uniform(0, 2 * math.pi) for _ in range(spc.PIXELS)]
    passes = []
    for s in range(spc.PASSES):
        amplitude = 0.9 * 32767 if s < 2 else 32767
        passes.append([spc.pack_pixel(round(amplitude * math.cos(angle)),
                                      round(amplitude * math.sin(angle)))
                       for angle in angles])
    model = assert_same_as_absent(passes, 3)
    headroom = {record.pass_number: record.headroom
                for record in model.merges}
    assert headroom[2], "H must be set by pass 2 for this test"
    merged = model.outputs[0]
    assert (merged.header >> 16) & 1
    tolerance = sum_tolerance(merged)
    kept = [rotated(p) for s, p in enumerate(passes) if s != 3]
    assert sum_error(merged, kept) <= tolerance

    # passes 0 to 2 at half weight would be far off
    halved = [[(i / 2, q / 2) for i, q in values] for values in kept[:3]]
    assert sum_error(merged, halved + kept[3:]) > 4 * tolerance


# =============================================================================
# Phase and reorder
# =============================================================================

def test_phase_recursion_matches_formula():
    rng = random.Random(16)
    edges = [0, 1, spc.MASK32, 1 << 31, (1 << 31) - 1]
    for trial in range(300):
        if trial < len(edges) ** 2:
            curvature = edges[trial % len(edges)]
            rate = edges[trial // len(edges)]
        else:
            curvature, rate = rng.getrandbits(32), rng.getrandbits(32)
        offset = rng.getrandbits(32)
        row = [rng.getrandbits(32) for _ in range(32)]
        assert (spc.lane_phases(curvature, offset, rate, row)
                == spc.line_phases(curvature, offset, rate, row))


def test_reorder_round_trip_and_schedule():
    rng = random.Random(17)
    pixels = [rng.getrandbits(32) for _ in range(spc.PIXELS)]
    assert spc.reorder(spc.input_beats(pixels)) == pixels

    arrival = {}
    for beat, (lane0, lane1) in enumerate(spc.ARRIVAL):
        arrival[lane0] = arrival[lane1] = beat
        assert (lane0 & 1) ^ (lane0 >> 8) != (lane1 & 1) ^ (lane1 >> 8)
    late = [max(arrival[2 * m], arrival[2 * m + 1]) - m for m in range(256)]
    assert max(late) == 233
    assert [m for m in range(256) if late[m] == 233] == [7, 15]


# =============================================================================
# Line sequence
# =============================================================================

def test_stray_overpass_and_ignored_group():
    pixels = constant_pixels(1000, -1000)
    stimulus = [(1, 0, 5)] + idle(2)
    for _ in range(17):
        stimulus += line(0, pixels)
    stimulus += idle(4)
    model = spc.run(stimulus + idle(8), [(spc.ADDR_CONTROL, 1)])
    status = model.read_register(spc.ADDR_STATUS)
    assert status & spc.STATUS_STRAY and status & spc.STATUS_OVERPASS
    assert not status & spc.STATUS_BROKEN
    assert model.read_register(spc.ADDR_LINES_IN) == 17
    assert model.read_register(spc.ADDR_LINES_OUT) == 1

    model = spc.run(stimulus + idle(8))
    assert model.outputs == []
    assert not model.read_register(spc.ADDR_STATUS) & spc.STATUS_ACTIVE


def test_exponents_kept_until_first_write():
    pixels = constant_pixels(-32768, -32768)
    stimulus = []
    for _ in range(spc.PASSES):
        stimulus += line(0, pixels) + line(1, pixels)
    disable = len(stimulus)
    stimulus += idle(100) + line(4, pixels) + line(5, pixels)
    enable = len(stimulus)
    stimulus += idle(100) + line(8, pixels, count=20) + idle(2)
    broken = len(stimulus)
    stimulus += line(9, pixels) + idle(8)
    events = [(disable, spc.EVENT_WRITE, spc.ADDR_CONTROL, 0),
              (enable, spc.EVENT_WRITE, spc.ADDR_CONTROL, 1)]

    # ignored group and a broken line leave the last exponents in place
    model = spc.run(stimulus[:broken], [(spc.ADDR_CONTROL, 1)], events)
    assert model.read_register(spc.ADDR_EXPONENTS) == 0x44
    model = spc.run(stimulus, [(spc.ADDR_CONTROL, 1)], events)
    assert model.read_register(spc.ADDR_EXPONENTS) == 0


# =============================================================================
# Control port
# =============================================================================

READ_ONLY = [spc.ADDR_ID, spc.ADDR_LINES_IN, spc.ADDR_LINES_OUT,
             spc.ADDR_SATURATIONS, spc.ADDR_CORE_RESETS, spc.ADDR_EXPONENTS]


def port_state(model):
    return (model.control, list(model.offsets), list(model.rates),
            list(model.table), model.status, model.lines_in,
            model.lines_out, model.saturations, model.core_resets,
            [model.read_register(address) for address in READ_ONLY])


def test_responses_by_address():
    unmapped = set(range(0x020, 0x100, 4)) | set(range(0x180, 0x800, 4))
    for address in range(0, 0x1000, 4):
        if address in unmapped:
            expected = (spc.RESP_SLVERR, spc.RESP_SLVERR)
        elif address in READ_ONLY:
            expected = (spc.RESP_OKAY, spc.RESP_SLVERR)
        else:
            expected = (spc.RESP_OKAY, spc.RESP_OKAY)
        for offset in range(4):
            assert (spc.access_response(address + offset, False),
                    spc.access_response(address + offset, True)) == expected


def test_refused_writes_change_nothing():
    pixels = constant_pixels(20000, -20000)
    stimulus = []
    for _ in range(spc.PASSES):
        stimulus += line(0, pixels)
    setup = [(spc.ADDR_CONTROL, 1), (spc.offset_address(3), 0x1234),
             (spc.table_address(9), 0x5678)]
    model = spc.run(stimulus + idle(8), setup)
    model.core_resets = 2
    before = port_state(model)
    assert before[-1][1:] == [16, 1, 0, 2, 4]

    refused = READ_ONLY + [0x020, 0x024, 0x0FC, 0x180, 0x184, 0x7FC, 0x403]
    for address in refused:
        assert model.write_register(address, spc.MASK32) == spc.RESP_SLVERR
        assert port_state(model) == before
    for address in set(refused) - set(READ_ONLY):
        assert model.read_register(address) == 0

    assert model.write_register(spc.ADDR_CONTROL, 0) == spc.RESP_OKAY
    assert model.write_register(spc.rate_address(15), 7) == spc.RESP_OKAY
    assert model.write_register(spc.table_address(511), 9) == spc.RESP_OKAY
    assert (model.control, model.rates[15], model.table[511]) == (0, 7, 9)
    assert model.read_register(spc.ADDR_ID) == 0x53504302


# =============================================================================
# Case generator guards
# =============================================================================

def test_case_checks_reject_close_events():
    stream = make_cases.Stream(random.Random(18))
    stream.idle(100)
    stream.line(0, 0, constant_pixels(0, 0))
    stream.idle(400)
    model = spc.run(stream.cycles)
    stream.event(30, spc.EVENT_WRITE, spc.ADDR_CONTROL, 1)
    make_cases.check_events("far", stream, model)

    for kind, cycle, length in ((spc.EVENT_WRITE, 90, 0),
                                (spc.EVENT_CONTROL_RESET, 90, 8),
                                (spc.EVENT_CORE_RESET, 300, 8)):
        stream.events = [(cycle, kind, 0, length)]
        try:
            make_cases.check_events("near", stream, model)
        except RuntimeError:
            continue
        raise AssertionError(f"event kind {kind} at {cycle} was accepted")


def test_case_checks_reject_refused_accesses():
    setup = [(spc.ADDR_CONTROL, 1), (spc.table_address(4), 0)]
    events = [(10, spc.EVENT_WRITE, spc.ADDR_STATUS, 0xF),
              (20, spc.EVENT_CORE_RESET, 0, 8)]
    reads = make_cases.STATUS_READS + [spc.ADDR_CORE_RESETS]
    make_cases.check_responses("mapped", setup, events, reads)

    for bad_setup, bad_events, bad_reads in (
            (setup + [(spc.ADDR_LINES_IN, 0)], events, reads),
            (setup, events + [(30, spc.EVENT_WRITE, 0x0A0, 1)], reads),
            (setup, events, reads + [0x180])):
        try:
            make_cases.check_responses("refused", bad_setup, bad_events,
                                       bad_reads)
        except RuntimeError:
            continue
        raise AssertionError("an access that ends in SLVERR was accepted")


# =============================================================================
# Runner without pytest
# =============================================================================

if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
