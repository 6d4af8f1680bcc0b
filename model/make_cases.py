#!/usr/bin/env python3
# =============================================================================
# make_cases.py  Testbench cases from the reference model
# =============================================================================

import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spc_model as spc  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

MAX_CYCLES = 40000
MAX_TOTAL_BYTES = 5000000
EVENT_MARGIN = 48
WRITE_SPACING = 24
LATENCY_BOUND = 274
DRAIN_MARGIN = 8
TAIL_CYCLES = 8

STATUS_READS = [spc.ADDR_ID, spc.ADDR_CONTROL, spc.ADDR_STATUS,
                spc.ADDR_LINES_IN, spc.ADDR_LINES_OUT, spc.ADDR_SATURATIONS,
                spc.ADDR_EXPONENTS]
MOTION_READS = [address for s in range(spc.PASSES)
                for address in (spc.offset_address(s), spc.rate_address(s))]

EXTREMES = [-32768, -32767, -16384, -1, 0, 1, 16383, 32767]


# =============================================================================
# Stimulus construction
# =============================================================================

def header_word(range_bin, curvature, filler=0):
    # filler lands only in bits the block ignores
    filler &= ~((0xFFFFFFFF << 16) | 0xFFF) & spc.MASK64
    return (range_bin & 0xFFF) | ((curvature & spc.MASK32) << 16) | filler


class Stream:

    def __init__(self, rng, junk=False, header_filler=False):
        self.rng = rng
        self.junk = junk
        self.header_filler = header_filler
        self.cycles = []
        self.events = []
        self.headers = []

    @property
    def now(self):
        return len(self.cycles)

    def idle(self, count):
        for _ in range(count):
            if self.junk:
                header = int(self.rng.random() < 0.25)
                self.cycles.append((0, header, self.rng.getrandbits(64)))
            else:
                self.cycles.append((0, 0, 0))

    def header(self, range_bin, curvature):
        filler = self.rng.getrandbits(64) if self.header_filler else 0
        self.headers.append(self.now)
        self.cycles.append((1, 1, header_word(range_bin, curvature, filler)))

    def beats(self, words):
        for word in words:
            self.cycles.append((1, 0, word))

    def line(self, range_bin, curvature, pixels, count=spc.BEATS, gap=None):
        """Header and the first count beats; gap = (beat, idle cycles)."""
        self.header(range_bin, curvature)
        first = self.now
        words = spc.input_beats(pixels)[:count]
        if gap is None:
            self.beats(words)
        else:
            beat, length = gap
            self.beats(words[:beat])
            self.idle(length)
            self.beats(words[beat:])
        return first

    def stray(self, count):
        self.beats(self.rng.getrandbits(64) for _ in range(count))

    def event(self, cycle, kind, address=0, data=0):
        self.events.append((cycle, kind, address, data & spc.MASK32))

    def writes(self, start, writes):
        cycle = start
        for address, data in writes:
            self.event(cycle, spc.EVENT_WRITE, address, data)
            cycle += WRITE_SPACING
        return cycle


# =============================================================================
# Pixel and register patterns
# =============================================================================

def random_pixels(rng):
    return [rng.getrandbits(32) for _ in range(spc.PIXELS)]


def extreme_pixels(rng):
    pairs = [(i, q) for i in EXTREMES for q in EXTREMES]
    pixels = []
    while len(pixels) < spc.PIXELS:
        rng.shuffle(pairs)
        pixels.extend(spc.pack_pixel(i, q) for i, q in pairs)
    return pixels[:spc.PIXELS]


def full_scale_pixels(rng):
    def component():
        if rng.random() < 0.7:
            return rng.choice((-32768, -32767, 32767))
        return rng.randint(-32768, 32767)

    return [spc.pack_pixel(component(), component())
            for _ in range(spc.PIXELS)]


def bounded_pixels(rng, low, high):
    pixels = []
    for _ in range(spc.PIXELS):
        i = rng.choice((-1, 1)) * rng.randint(low, high)
        q = rng.choice((-1, 1)) * rng.randint(low, high)
        pixels.append(spc.pack_pixel(i, q))
    return pixels


def prerotated_pixels(angles, amplitude, phases):
    """Pixels that the block rotates back onto the given angles."""
    pixels = []
    for angle, phase in zip(angles, phases):
        value = amplitude * cmath.exp(1j * (angle + 2 * math.pi * phase
                                            / 2 ** 32))
        i = max(-32768, min(32767, round(value.real)))
        q = max(-32768, min(32767, round(value.imag)))
        pixels.append(spc.pack_pixel(i, q))
    return pixels


def random_motion(rng):
    offsets = [rng.getrandbits(32) for _ in range(spc.PASSES)]
    rates = [rng.getrandbits(32) for _ in range(spc.PASSES)]
    return offsets, rates


def motion_writes(offsets, rates, subapertures=range(spc.PASSES)):
    writes = []
    for s in subapertures:
        writes.append((spc.offset_address(s), offsets[s]))
        writes.append((spc.rate_address(s), rates[s]))
    return writes


def table_writes(row_index, words):
    return [(spc.table_address(row_index * 32 + block), word)
            for block, word in enumerate(words)]


def table_reads(row_index, blocks=(0, 1, 17, 31)):
    return [spc.table_address(row_index * 32 + block) for block in blocks]


# =============================================================================
# Case checks
# =============================================================================

def check_events(name, stream, model):
    headers = stream.headers
    finals = [(line.header_cycle, line.header_cycle + 1 + LATENCY_BOUND
               + spc.BEATS + DRAIN_MARGIN) for line in model.outputs]
    resets = [(cycle, cycle + data) for cycle, kind, _, data in stream.events
              if kind != spc.EVENT_WRITE]

    def fail(message):
        raise RuntimeError(f"case {name}: {message}")

    for cycle, kind, address, data in stream.events:
        if not 0 <= cycle < stream.now:
            fail(f"event at {cycle} outside the stimulus")
        if kind == spc.EVENT_WRITE:
            near = [h for h in headers if abs(h - cycle) < EVENT_MARGIN]
            if near:
                fail(f"write at {cycle} within {EVENT_MARGIN} of header "
                     f"{near[0]}")
            for start, end in resets:
                if start - EVENT_MARGIN < cycle < end + EVENT_MARGIN:
                    fail(f"write at {cycle} too close to reset at {start}")
            continue
        start, end = cycle, cycle + data
        if data < 2:
            fail(f"reset at {cycle} shorter than two cycles")
        for begin, finish in finals:
            if begin <= start <= finish:
                fail(f"reset at {start} while the merged line of header "
                     f"{begin} is in flight")
        if kind == spc.EVENT_CONTROL_RESET:
            near = [h for h in headers if start - EVENT_MARGIN <= h
                    <= end + DRAIN_MARGIN]
            if near:
                fail(f"control-port reset at {start} near header {near[0]}")
        else:
            window = stream.cycles[max(0, start - 8):end + 16]
            if any(valid for valid, _, _ in window):
                fail(f"stream not idle around core reset at {start}")


def check_responses(name, setup, events, reads):
    """The testbench expects OKAY for every write and read of a case."""
    writes = list(setup)
    writes += [(address, data) for _, kind, address, data in events
               if kind == spc.EVENT_WRITE]
    for address, _ in writes:
        if spc.access_response(address, True) != spc.RESP_OKAY:
            raise RuntimeError(f"case {name}: write of 0x{address:03x} "
                               "would end in SLVERR")
    for address in reads:
        if spc.access_response(address, False) != spc.RESP_OKAY:
            raise RuntimeError(f"case {name}: read of 0x{address:03x} "
                               "would end in SLVERR")


# =============================================================================
# Case definitions
# =============================================================================

class Case:

    def __init__(self, name, description, seed, junk=False,
                 header_filler=False):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.stream = Stream(self.rng, junk, header_filler)
        self.setup = []
        self.reads = list(STATUS_READS)
        self.final_note = None
        self.model = None

    def subaperture_major(self, bins, pixels, curvature, passes=spc.PASSES):
        for s in range(passes):
            for range_bin in bins:
                self.stream.line(range_bin, curvature(range_bin, s),
                                 pixels(range_bin, s))

    def run(self):
        self.stream.idle(TAIL_CYCLES)
        self.model = spc.run(self.stream.cycles, self.setup,
                             self.stream.events)
        check_events(self.name, self.stream, self.model)
        check_responses(self.name, self.setup, self.stream.events,
                        self.reads)
        if self.stream.now > MAX_CYCLES:
            raise RuntimeError(f"case {self.name}: {self.stream.now} cycles")
        return self.model


def case_workload():
    case = Case("workload", "two adjacent merge groups back to back, random "
                "data and motion terms", 1, header_filler=True)
    rng = case.rng
    offsets, rates = random_motion(rng)
    rows = {row: [rng.getrandbits(32) for _ in range(32)] for row in (0, 1)}
    case.setup = [(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
    for row, words in rows.items():
        case.setup += table_writes(row, words)

    # range bins 0x0FC to 0x103 span two table rows
    for base in (0x0FC, 0x100):
        case.subaperture_major(range(base, base + 4),
                               lambda rb, s: random_pixels(rng),
                               lambda rb, s: rng.getrandbits(32))
    case.reads += table_reads(0) + table_reads(1)
    case.run()
    return case


def case_ramp():
    case = Case("ramp", "pixels carry their index, all phases zero, one "
                "group back to back", 2)
    zero = [0] * spc.PASSES
    case.setup = ([(spc.ADDR_CONTROL, 1)] + motion_writes(zero, zero)
                  + table_writes(0, [0] * 32))

    def ramp(range_bin, s):
        return [spc.pack_pixel(32 * k + s, -32 * k - 16 - s)
                for k in range(spc.PIXELS)]

    case.subaperture_major(range(0, 4), ramp, lambda rb, s: 0)
    model = case.run()
    for line in model.outputs:
        values = [beat & 0xFFFF for beat in line.beats]
        values += [(beat >> 32) & 0xFFFF for beat in line.beats]
        if len(set(values)) != spc.PIXELS:
            raise RuntimeError("ramp: merged pixels are not distinct")
    return case


def case_fullscale():
    case = Case("fullscale", "full-scale pixels at every angle, dim then "
                "bright passes, sixteen in-phase passes", 3)
    rng = case.rng
    stream = case.stream
    dim_bright_row = [rng.getrandbits(32) for _ in range(32)]
    zero = [0] * spc.PASSES
    case.setup = ([(spc.ADDR_CONTROL, 1)] + motion_writes(zero, zero)
                  + table_writes(0, [0] * 32)
                  + table_writes(1, dim_bright_row)
                  + table_writes(2, [1 << 29] * 16 + [0] * 16))

    # in phase with the motion terms at zero. Row 2 turns the diagonal
    # pixels of blocks 0 to 15 onto an axis. Bin 2 keeps its pixels diagonal
    # at 16384 a component, which ends at E = 4.
    curvatures = {0x200: 0, 0x201: rng.getrandbits(32), 0x202: 0}
    diagonal = ([0] * (spc.PIXELS // 2)
                + [spc.pack_pixel(-32768, -32768)] * (spc.PIXELS // 2))
    patterns = {0x200: extreme_pixels(rng), 0x201: full_scale_pixels(rng),
                0x202: diagonal}
    case.subaperture_major((0x200, 0x201, 0x202), lambda rb, s: patterns[rb],
                           lambda rb, s: curvatures[rb])

    # sweep: 512 phases a turn apart by 2^23, offsets on the boundaries
    offsets = [0, 1, spc.MASK32, 1 << 29, (1 << 29) - 1, (1 << 29) + 1,
               1 << 30, (1 << 30) - 1, 3 << 29, (3 << 29) + 1, 1 << 31,
               (1 << 31) - 1, 7 << 29, 1 << 22, rng.getrandbits(32),
               rng.getrandbits(32)]
    rates = [1 << 23, 1 << 23, 1 << 23, 1 << 23, 1 << 23, 1 << 23,
             (1 << 23) + 1, -(1 << 23), 1 << 24, 1 << 22, -(1 << 24),
             (1 << 23) - 1, 3 << 23, rng.getrandbits(32), rng.getrandbits(32),
             1 << 23]
    last_header = stream.headers[-1]
    end = stream.writes(last_header + 64, motion_writes(offsets, rates))
    stream.idle(end + EVENT_MARGIN - stream.now)
    sweep_curvature = {0x004: 0, 0x005: 0, 0x006: 1, 0x007: None}
    case.subaperture_major(
        range(0x004, 0x008), lambda rb, s: full_scale_pixels(rng),
        lambda rb, s: (rng.getrandbits(32) if sweep_curvature[rb] is None
                       else sweep_curvature[rb]))

    # dim pass 0, bright pass 1, then full range
    def dim_bright(range_bin, s):
        if s == 0:
            return bounded_pixels(rng, 12000, 16000)
        if s == 1:
            return bounded_pixels(rng, 28000, 30000)
        return random_pixels(rng)

    case.subaperture_major((0x108, 0x109), dim_bright,
                           lambda rb, s: rng.getrandbits(32))
    model = case.run()

    exponents = [line.header >> 12 & 0xF for line in model.outputs[:3]]
    if exponents[0] not in (5, 6) or exponents[1] not in (5, 6) \
            or exponents[2] != 4:
        raise RuntimeError(f"fullscale: in-phase exponents {exponents}")
    if model.saturations:
        raise RuntimeError("fullscale: merge saturated")
    return case


def case_errors():
    case = Case("errors", "gaps, early headers, broken passes, overpass, "
                "idle cycles and stray beats", 4, junk=True,
                header_filler=True)
    rng = case.rng
    stream = case.stream
    offsets, rates = random_motion(rng)
    row = [rng.getrandbits(32) for _ in range(32)]
    case.setup = ([(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
                  + table_writes(0, row))

    # stray beats before any header
    stream.idle(10)
    stream.stray(3)
    stream.idle(20)

    # bin 1 is rotated into phase so that H is set after pass 2
    group = 0x010
    curvature = {rb: rng.getrandbits(32) for rb in range(group, group + 4)}
    angles = [rng.uniform(0, 2 * math.pi) for _ in range(spc.PIXELS)]

    def in_phase(s):
        phases = spc.line_phases(curvature[group + 1], offsets[s], rates[s],
                                 row)
        amplitude = 0.9 * 32767 if s < 2 else 32767
        return prerotated_pixels(angles, amplitude, phases)

    first_pixels = {}
    for s in range(spc.PASSES):
        for bin_index in range(4):
            range_bin = group + bin_index
            pixels = (in_phase(s) if bin_index == 1
                      else random_pixels(rng))
            count, gap = spc.BEATS, None
            if (s, bin_index) == (0, 0):
                gap = (100, 3)
            elif (s, bin_index) == (3, 1):
                count = 250
            elif (s, bin_index) == (5, 3):
                count = 10
            elif (s, bin_index) == (12, 3):
                count = 0
            first_pixels[(s, bin_index)] = stream.line(
                range_bin, curvature[range_bin], pixels, count, gap)
            if (s, bin_index) == (9, 3):
                stream.stray(5)
            if 8 <= s < 12:
                stream.idle(rng.randint(1, 30))
    c_header = stream.headers[stream.headers.index(first_pixels[(5, 3)] - 1)
                              + 1]
    if c_header - first_pixels[(5, 2)] != 267:
        raise RuntimeError("errors: line C is not at 267")

    # pass 16 of bin 2 is dropped
    stream.line(group + 2, curvature[group + 2], random_pixels(rng))
    stream.idle(20)

    # second group: broken final pass, and a header-only pass 1 after a
    # pass 0 that leaves H clear
    group = 0x014
    for s in range(spc.PASSES):
        for bin_index in range(2):
            range_bin = group + bin_index
            count, gap = spc.BEATS, None
            pixels = random_pixels(rng)
            if (s, bin_index) == (15, 0):
                gap = (200, 2)
            elif (s, bin_index) == (6, 1):
                # The line stops at beat 233, the beat that starts the read
                # schedule, and the next header follows 21 idle cycles
                # later, so that a schedule started by mistake would read a
                # word in the cycle the next line writes it.
                count = 233
            elif (s, bin_index) == (0, 1):
                pixels = bounded_pixels(rng, 0, 9000)
            elif (s, bin_index) == (1, 1):
                count = 0
            stream.line(range_bin, rng.getrandbits(32), pixels, count, gap)
            if count == 233:
                stream.idle(21)
            elif count:
                stream.idle(rng.randint(0, 5))
    model = case.run()

    headroom = [record.headroom for record in model.merges
                if record.range_bin == 0x011 and record.pass_number == 2]
    if headroom != [True]:
        raise RuntimeError("errors: H is not set after pass 2 of bin 1")
    second = [(record.pass_number, record.exponent, record.headroom)
              for record in model.merges if record.range_bin == 0x015][:2]
    if second != [(0, 0, False), (2, 1, second[1][2])]:
        raise RuntimeError(f"errors: bin 0x015 starts {second}")
    return case


def case_enable():
    case = Case("enable", "enable cleared inside a processed group and set "
                "inside an ignored one, a last group ignored", 5)
    rng = case.rng
    stream = case.stream
    offsets, rates = random_motion(rng)
    case.setup = ([(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
                  + table_writes(0, [rng.getrandbits(32) for _ in range(32)]))

    # EXPONENTS keeps the third group's values through the ignored last one
    for base, enable, passes in ((0x020, 0, 16), (0x024, 1, 16),
                                 (0x028, 0, 16), (0x02C, None, 2)):
        start = stream.now
        case.subaperture_major((base, base + 1),
                               lambda rb, s: random_pixels(rng),
                               lambda rb, s: rng.getrandbits(32), passes)
        if enable is not None:
            header = [h for h in stream.headers if h >= start][9]
            stream.event(header + 128, spc.EVENT_WRITE, spc.ADDR_CONTROL,
                         enable)
    model = case.run()
    if model.read_register(spc.ADDR_EXPONENTS) == 0:
        raise RuntimeError("enable: exponents of the third group not kept")
    return case


def case_core_reset():
    case = Case("core_reset", "core reset in mid-group, then two clean groups "
                "from range bin 0", 6)
    case.final_note = ("CORE_RESETS counts the one core reset asserted while "
                       "the control port is out of reset")
    rng = case.rng
    stream = case.stream
    offsets, rates = random_motion(rng)
    row = [rng.getrandbits(32) for _ in range(32)]
    case.setup = ([(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
                  + table_writes(0, row))

    def pixels(rb, s):
        return random_pixels(rng)

    def curvature(rb, s):
        return rng.getrandbits(32)

    # one merged line before the reset, then a group cut short
    case.subaperture_major((0x008,), pixels, curvature)
    case.subaperture_major(range(0, 4), pixels, curvature, passes=2)
    stream.idle(10)
    stream.event(stream.now, spc.EVENT_CORE_RESET, 0, 20)
    stream.idle(20 + 2 + 20)
    for base in (0x000, 0x004):
        case.subaperture_major(range(base, base + 4), pixels, curvature)
    case.reads += [spc.ADDR_CORE_RESETS] + MOTION_READS + table_reads(0)
    case.run()
    return case


def case_axi_reset():
    case = Case("axi_reset", "control-port resets 100 and 240 cycles after a "
                "mid-group header", 7)
    case.final_note = "the control-port reset returns CORE_RESETS to zero"
    rng = case.rng
    stream = case.stream
    offsets, rates = random_motion(rng)
    rows = {row: [rng.getrandbits(32) for _ in range(32)] for row in (0, 1)}
    case.setup = [(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
    for row, words in rows.items():
        case.setup += table_writes(row, words)

    def pixels(rb, s):
        return random_pixels(rng)

    def curvature(rb, s):
        return rng.getrandbits(32)

    case.subaperture_major(range(0x030, 0x034), pixels, curvature)
    header = stream.headers[22]
    stream.event(header + 100, spc.EVENT_CONTROL_RESET, 0, 8)
    stream.event(header + 240, spc.EVENT_CONTROL_RESET, 0, 8)

    # set up again, half the motion terms stay at their reset value
    new_offsets, new_rates = random_motion(rng)
    writes = ([(spc.ADDR_CONTROL, 1)]
              + motion_writes(new_offsets, new_rates, range(8)))
    end = stream.writes(stream.headers[-1] + 64, writes)
    stream.idle(end + EVENT_MARGIN - stream.now)
    case.subaperture_major((0x134, 0x135), pixels, curvature)
    case.reads += [spc.ADDR_CORE_RESETS] + MOTION_READS
    case.reads += table_reads(0) + table_reads(1)
    model = case.run()

    flags = [line.header >> 16 & 1 for line in model.outputs]
    if flags != [1, 1, 1, 1, 0, 0]:
        raise RuntimeError(f"axi_reset: incomplete flags {flags}")
    return case


def case_rotator():
    case = Case("rotator", "final pass as first complete line, raw rotator "
                "output at every quadrant boundary", 8)
    rng = case.rng
    stream = case.stream
    offsets, rates = random_motion(rng)
    offsets[15], rates[15] = 0, 1 << 23
    rows = [[0] * 32, [spc.MASK32] * 32, [1] * 32, [1 << 22] * 32,
            [1 << 29] * 32]
    rows += [[rng.getrandbits(32) for _ in range(32)] for _ in range(3)]
    case.setup = [(spc.ADDR_CONTROL, 1)] + motion_writes(offsets, rates)
    for index, words in enumerate(rows):
        case.setup += table_writes(index, words)

    # fifteen short lines per bin, then the only complete one
    for group in range(len(rows)):
        base = group << 8
        curvatures = [0, 0, rng.getrandbits(32), rng.randint(-1024, 1024)]
        patterns = [extreme_pixels(rng), full_scale_pixels(rng),
                    random_pixels(rng), random_pixels(rng)]
        for s in range(spc.PASSES):
            for bin_index in range(4):
                count = spc.BEATS if s == 15 else 8
                pixels = patterns[bin_index] if s == 15 else random_pixels(rng)
                stream.line(base + bin_index, curvatures[bin_index], pixels,
                            count)
    model = case.run()
    if any(line.header >> 12 & 0xF for line in model.outputs):
        raise RuntimeError("rotator: a merged line has a nonzero exponent")
    return case


CASE_BUILDERS = [case_workload, case_ramp, case_fullscale, case_errors,
                 case_enable, case_core_reset, case_axi_reset, case_rotator]


# =============================================================================
# Case files
# =============================================================================

BANNER = "// Generated by model/make_cases.py, do not edit"


def write_hex(path, width, values, note):
    lines = [BANNER, f"// {note}", f"{len(values):0{width}x}"]
    lines += [f"{value:0{width}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")
    return path.stat().st_size


def write_case(case):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    model = case.model
    stimulus = [(valid << 65) | (header << 64) | data
                for valid, header, data in case.stream.cycles]
    expected = []
    for line in model.outputs:
        expected.append((1 << 64) | line.header)
        expected.extend(line.beats)
    latency = [line.first_pixel_cycle for line in model.outputs]
    setup = [(address << 32) | data for address, data in case.setup]
    events = [(cycle << 48) | (kind << 44) | (address << 32) | data
              for cycle, kind, address, data in sorted(case.stream.events)]
    final = [(address << 32) | model.read_register(address)
             for address in case.reads]
    final_note = case.description
    if case.final_note:
        final_note += f"; {case.final_note}"

    size = 0
    size += write_hex(folder / "stimulus.hex", 17, stimulus, case.description)
    size += write_hex(folder / "expected.hex", 17, expected, case.description)
    size += write_hex(folder / "latency.hex", 8, latency, case.description)
    size += write_hex(folder / "setup.hex", 11, setup, case.description)
    size += write_hex(folder / "events.hex", 18, events, case.description)
    size += write_hex(folder / "final.hex", 11, final, final_note)
    return size


def main():
    total = 0
    for builder in CASE_BUILDERS:
        case = builder()
        size = write_case(case)
        total += size
        print(f"{case.name:12s} {case.stream.now:6d} cycles "
              f"{len(case.model.outputs):3d} lines {size:8d} bytes")
    print(f"{'total':12s} {total:29d} bytes")
    if total > MAX_TOTAL_BYTES:
        raise RuntimeError(f"cases take {total} bytes")


if __name__ == "__main__":
    main()
