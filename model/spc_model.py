# =============================================================================
# spc_model.py  Bit-exact reference model of the stream path
# =============================================================================

import math
import re
from collections import namedtuple
from pathlib import Path

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "spc_pkg.sv"

BEATS = 256
PIXELS = 512
PASSES = 16
BINS = 4
GUARD_BITS = 4
WORK_BITS = 22
GAIN = 19898
GAIN_SHIFT = 20
HEADROOM_LIMIT = 1 << 14

# Register map
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_STATUS = 0x008
ADDR_LINES_IN = 0x00C
ADDR_LINES_OUT = 0x010
ADDR_SATURATIONS = 0x014
ADDR_CORE_RESETS = 0x018
ADDR_EXPONENTS = 0x01C
ADDR_OFFSET = 0x100
ADDR_RATE = 0x104
ADDR_TABLE = 0x800
ADDR_UNMAPPED = 0x020
ID_VALUE = 0x53504302
WRITABLE_REGISTERS = (ADDR_CONTROL, ADDR_STATUS)

# AXI responses
RESP_OKAY = 0b00
RESP_SLVERR = 0b10

# STATUS bits
STATUS_BROKEN = 1 << 0
STATUS_OVERPASS = 1 << 1
STATUS_SATURATED = 1 << 2
STATUS_STRAY = 1 << 3
STATUS_CORE_RESET = 1 << 8
STATUS_ACTIVE = 1 << 9
STICKY_BITS = 0xF

# Event kinds
EVENT_WRITE = 1
EVENT_CONTROL_RESET = 2
EVENT_CORE_RESET = 3


def offset_address(subaperture):
    return ADDR_OFFSET + 8 * subaperture


def rate_address(subaperture):
    return ADDR_RATE + 8 * subaperture


def table_address(word):
    return ADDR_TABLE + 4 * word


def access_response(address, write):
    """Response of the control port to an access with the core out of
    reset. A TABLE access during a core reset ends in SLVERR, which the
    model does not follow."""
    address &= 0xFFC
    if address >= ADDR_TABLE:
        return RESP_OKAY
    if ADDR_OFFSET <= address < ADDR_OFFSET + 8 * PASSES:
        return RESP_OKAY
    if address < ADDR_UNMAPPED:
        if not write or address in WRITABLE_REGISTERS:
            return RESP_OKAY
    return RESP_SLVERR


# =============================================================================
# Package constants
# =============================================================================

def read_package(path=PACKAGE):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RuntimeError(f"cannot read the RTL package {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_iterations(path=PACKAGE):
    text = read_package(path)
    matches = re.findall(r"localparam\s+int\s+CORDIC_ITERATIONS\s*=\s*(\d+)"
                         r"\s*;", text)
    if len(matches) != 1:
        raise RuntimeError(f"CORDIC_ITERATIONS not found once in {path}")
    iterations = int(matches[0])
    if not 14 <= iterations <= 20:
        raise RuntimeError(f"CORDIC_ITERATIONS = {iterations} in {path} is "
                           "outside the legal range 14 to 20")
    return iterations


def read_atan_table(path=PACKAGE):
    text = read_package(path)
    match = re.search(r"ATAN_TABLE\s*\[\s*\d+\s*\]\s*=\s*'\{(.*?)\}", text,
                      re.S)
    if match is None:
        raise RuntimeError(f"ATAN_TABLE not found in {path}")
    return [int(value) for value in re.findall(r"32'd(\d+)", match.group(1))]


# =============================================================================
# Fixed-point helpers
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pixel(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def unpack_pixel(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_beat(lane0, lane1):
    return (lane1 << 32) | lane0


def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


# =============================================================================
# Reorder
# =============================================================================

def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


def arrival_order():
    # pixel numbers of lane 0 and lane 1 for each input beat
    return [(bitrev9(2 * beat), bitrev9(2 * beat) + 256)
            for beat in range(BEATS)]


ARRIVAL = arrival_order()


def input_beats(pixels):
    """Natural-order pixel words to the FFT block's 256 input beats."""
    return [pack_beat(pixels[lane0], pixels[lane1])
            for lane0, lane1 in ARRIVAL]


def reorder(beats):
    """The 256 input beats of a line to 512 pixel words in natural order."""
    pixels = [0] * PIXELS
    for beat, (lane0, lane1) in zip(beats, ARRIVAL):
        pixels[lane0] = beat & MASK32
        pixels[lane1] = (beat >> 32) & MASK32
    return pixels


def output_beats(pixels):
    return [pack_beat(pixels[2 * m], pixels[2 * m + 1]) for m in range(BEATS)]


# =============================================================================
# Phase
# =============================================================================

def phase_formula(curvature, offset, rate, residual, pixel):
    u = pixel - 256
    return (signed(curvature, 32) * u * u + offset
            + signed(rate, 32) * u + residual) & MASK32


def line_phases(curvature, offset, rate, row):
    """Phases of pixels 0 to 511 from the formula, row holds 32 words."""
    return [phase_formula(curvature, offset, rate, row[pixel >> 4], pixel)
            for pixel in range(PIXELS)]


def lane_phases(curvature, offset, rate, row):
    """The same phases from the per-lane recursion, adders only."""
    c = curvature & MASK32
    b = rate & MASK32
    phases = [0] * PIXELS

    # lane 0 starts at u = -256, lane 1 at u = -255, both step by 2
    starts = [
        ((c << 16) - (b << 8) + offset,
         -(c << 10) + (c << 2) + (b << 1)),
        ((c << 16) - (c << 9) + c - (b << 8) + b + offset,
         -(c << 10) + (c << 3) + (b << 1)),
    ]
    step = (c << 3) & MASK32
    for lane, (value, delta) in enumerate(starts):
        value &= MASK32
        delta &= MASK32
        for pair in range(BEATS):
            pixel = 2 * pair + lane
            phases[pixel] = (value + row[pixel >> 4]) & MASK32
            value = (value + delta) & MASK32
            delta = (delta + step) & MASK32
    return phases


# =============================================================================
# Rotator
# =============================================================================

def atan_table(count=20):
    return [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 32)
            for i in range(count)]


class Rotator:

    def __init__(self, iterations=None):
        if iterations is None:
            iterations = read_iterations()
        self.iterations = iterations
        if not 14 <= self.iterations <= 20:
            raise ValueError(f"CORDIC_ITERATIONS {self.iterations} not legal")
        self.angles = atan_table(self.iterations)
        self.work_limit = 1 << (WORK_BITS - 1)

    def _check(self, *values):
        for value in values:
            if not -self.work_limit <= value < self.work_limit:
                raise OverflowError(f"rotator value {value} exceeds "
                                    f"{WORK_BITS} bits")

    def rotate(self, i, q, phase):
        # turn angle t = -phase, quadrant stage
        angle = (-phase) & MASK32
        quadrant = ((angle + (1 << 29)) & MASK32) >> 30
        z = signed(angle - quadrant * (1 << 30), 32)
        if quadrant == 0:
            x, y = i, q
        elif quadrant == 1:
            x, y = -q, i
        elif quadrant == 2:
            x, y = -i, -q
        else:
            x, y = q, -i
        x <<= GUARD_BITS
        y <<= GUARD_BITS

        # micro-rotations
        for step, atan in enumerate(self.angles):
            if z >= 0:
                x, y, z = x - (y >> step), y + (x >> step), z - atan
            else:
                x, y, z = x + (y >> step), y - (x >> step), z + atan
            self._check(x, y)

        # gain correction, which also halves
        rounding = 1 << (GAIN_SHIFT - 1)
        i_out = (x * GAIN + rounding) >> GAIN_SHIFT
        q_out = (y * GAIN + rounding) >> GAIN_SHIFT
        if not (-32768 <= i_out <= 32767 and -32768 <= q_out <= 32767):
            raise OverflowError(f"rotator output ({i_out}, {q_out}) clips")
        return i_out, q_out


# =============================================================================
# Merge
# =============================================================================

class BinState:

    def __init__(self):
        self.clear_sequence()
        self.clear_merge()

    def clear_sequence(self):
        self.passes = 0
        self.incomplete = False

    def clear_merge(self):
        self.complete = 0
        self.exponent = 0
        self.headroom = False


def merge_line(state, stored, incoming):
    """Merge 512 rotated pixels, return written values and saturated pairs."""
    first = state.complete == 0
    if first:
        shift = False
        state.exponent = 0
    else:
        shift = state.complete == 1 or state.headroom
        state.exponent += int(shift)
    if state.exponent > 15:
        raise OverflowError("line exponent exceeds 15")
    exponent = state.exponent
    state.headroom = False

    def align(value):
        if exponent == 0:
            return value
        return (value + (1 << (exponent - 1))) >> exponent

    written = []
    saturated_pairs = 0
    for pair in range(BEATS):
        pair_saturated = False
        for pixel in (2 * pair, 2 * pair + 1):
            i_in, q_in = incoming[pixel]
            i_new, q_new = align(i_in), align(q_in)
            if not first:
                i_old, q_old = stored[pixel]
                if shift:
                    i_old >>= 1
                    q_old >>= 1
                i_new, i_sat = saturate16(i_old + i_new)
                q_new, q_sat = saturate16(q_old + q_new)
                pair_saturated |= i_sat or q_sat
            if abs(i_new) >= HEADROOM_LIMIT or abs(q_new) >= HEADROOM_LIMIT:
                state.headroom = True
            written.append((i_new, q_new))
        saturated_pairs += int(pair_saturated)
    state.complete += 1
    return written, saturated_pairs


# =============================================================================
# Block model
# =============================================================================

MergeRecord = namedtuple("MergeRecord", "header_cycle range_bin pass_number "
                         "exponent headroom")


class OpenLine:

    def __init__(self, cycle, range_bin, curvature, pass_number, offset, rate,
                 processed, control_reset):
        self.header_cycle = cycle
        self.range_bin = range_bin
        self.curvature = curvature
        self.pass_number = pass_number
        self.offset = offset
        self.rate = rate
        self.processed = processed
        self.control_reset = control_reset
        self.beats = []


class MergedLine:

    def __init__(self, header, beats, first_pixel_cycle, header_cycle):
        self.header = header
        self.beats = beats
        self.first_pixel_cycle = first_pixel_cycle
        self.header_cycle = header_cycle


class SpcModel:

    def __init__(self, iterations=None, initial_core_resets=0):
        self.rotator = Rotator(iterations)

        # control-port domain
        self.control = 0
        self.offsets = [0] * PASSES
        self.rates = [0] * PASSES
        self.core_resets = initial_core_resets

        # residual table and partial images keep their contents at any reset
        self.table = [0] * 512
        self.partial = [[(0, 0)] * PIXELS for _ in range(BINS)]

        self.outputs = []
        self.merges = []
        self._reset_core_state()

    def _reset_core_state(self):
        self.status = 0
        self.lines_in = 0
        self.lines_out = 0
        self.saturations = 0
        self.group = None
        self.group_processed = False
        self.group_control_reset = False
        self.group_written = False
        self.bins = [BinState() for _ in range(BINS)]
        self.line = None

    # -------------------------------------------------------------------------
    # Control port
    # -------------------------------------------------------------------------

    def write_register(self, address, data):
        response = access_response(address, True)
        if response != RESP_OKAY:
            return response
        address &= 0xFFC
        data &= MASK32
        if address == ADDR_CONTROL:
            self.control = data & 1
        elif address == ADDR_STATUS:
            self.status &= ~(data & STICKY_BITS)
        elif ADDR_OFFSET <= address < ADDR_OFFSET + 8 * PASSES:
            subaperture = (address - ADDR_OFFSET) >> 3
            if address & 4:
                self.rates[subaperture] = data
            else:
                self.offsets[subaperture] = data
        elif address >= ADDR_TABLE:
            self.table[(address >> 2) & 0x1FF] = data
        return response

    def read_register(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_STATUS:
            active = STATUS_ACTIVE if self.group_processed else 0
            return self.status | active
        if address == ADDR_LINES_IN:
            return self.lines_in
        if address == ADDR_LINES_OUT:
            return self.lines_out
        if address == ADDR_SATURATIONS:
            return self.saturations
        if address == ADDR_CORE_RESETS:
            return self.core_resets
        if address == ADDR_EXPONENTS:
            return sum(state.exponent << (4 * index)
                       for index, state in enumerate(self.bins))
        if ADDR_OFFSET <= address < ADDR_OFFSET + 8 * PASSES:
            subaperture = (address - ADDR_OFFSET) >> 3
            return (self.rates if address & 4 else self.offsets)[subaperture]
        if address >= ADDR_TABLE:
            return self.table[(address >> 2) & 0x1FF]
        return 0

    def control_reset(self):
        self.control = 0
        self.offsets = [0] * PASSES
        self.rates = [0] * PASSES
        self.core_resets = 0
        if self.group is not None:
            self.group_control_reset = True

    def core_reset(self):
        self._reset_core_state()
        self.core_resets = (self.core_resets + 1) & MASK32

    # -------------------------------------------------------------------------
    # Stream
    # -------------------------------------------------------------------------

    def step(self, cycle, valid, header, data):
        if not valid:
            if self.line is not None:
                self._break_line()
            return
        if header:
            if self.line is not None:
                self._break_line()
            self._start_line(cycle, data)
        elif self.line is None:
            self.status |= STATUS_STRAY
        else:
            self.line.beats.append(data & MASK64)
            if len(self.line.beats) == BEATS:
                self._complete_line()

    def _start_line(self, cycle, data):
        range_bin = data & 0xFFF
        curvature = (data >> 16) & MASK32
        merge_group = range_bin >> 2
        self.lines_in = (self.lines_in + 1) & MASK32

        # group change, enable sampled here
        if self.group is None or merge_group != self.group:
            self.group = merge_group
            self.group_processed = bool(self.control & 1)
            self.group_control_reset = False
            self.group_written = False
            for state in self.bins:
                state.clear_sequence()

        state = self.bins[range_bin & 3]
        pass_number = state.passes
        state.passes += 1
        if pass_number >= PASSES:
            self.status |= STATUS_OVERPASS
            offset = rate = 0
        else:
            offset = self.offsets[pass_number]
            rate = self.rates[pass_number]
        self.line = OpenLine(cycle, range_bin, curvature, pass_number, offset,
                             rate, self.group_processed,
                             self.group_control_reset)

    def _break_line(self):
        self.status |= STATUS_BROKEN
        self.bins[self.line.range_bin & 3].incomplete = True
        self.line = None

    def _complete_line(self):
        line = self.line
        self.line = None
        if not line.processed or line.pass_number >= PASSES:
            return

        # phase and rotation
        row_start = ((line.range_bin >> 8) & 0xF) * 32
        row = self.table[row_start:row_start + 32]
        phases = line_phases(line.curvature, line.offset, line.rate, row)
        if phases != lane_phases(line.curvature, line.offset, line.rate, row):
            raise AssertionError("lane recursion differs from phase formula")
        pixels = reorder(line.beats)
        rotated = [self.rotator.rotate(*unpack_pixel(word), phase)
                   for word, phase in zip(pixels, phases)]

        # exponents of the last group stay visible until the first write
        if not self.group_written:
            self.group_written = True
            for state in self.bins:
                state.clear_merge()

        # merge
        bin_index = line.range_bin & 3
        state = self.bins[bin_index]
        written, saturated = merge_line(state, self.partial[bin_index],
                                        rotated)
        self.partial[bin_index] = written
        if saturated:
            self.saturations = (self.saturations + saturated) & MASK32
            self.status |= STATUS_SATURATED
        self.merges.append(MergeRecord(line.header_cycle, line.range_bin,
                                       line.pass_number, state.exponent,
                                       state.headroom))

        # final pass goes east
        if line.pass_number == PASSES - 1:
            incomplete = state.incomplete or line.control_reset
            header = ((line.range_bin & 0xFFF) | (state.exponent << 12)
                      | (int(incomplete) << 16))
            words = [pack_pixel(i, q) for i, q in written]
            self.outputs.append(MergedLine(header, output_beats(words),
                                           line.header_cycle + 1,
                                           line.header_cycle))
            self.lines_out = (self.lines_out + 1) & MASK32


# =============================================================================
# Case runner
# =============================================================================

def run(stimulus, setup=(), events=(), iterations=None, initial_core_resets=0):
    """Stimulus of (valid, header, data), events of (cycle, kind, address,
    data), setup of (address, data)."""
    model = SpcModel(iterations, initial_core_resets)
    for address, data in setup:
        model.write_register(address, data)

    pending = {}
    for event in events:
        pending.setdefault(event[0], []).append(event)
    reset_until = -1

    for cycle, (valid, header, data) in enumerate(stimulus):
        for _, kind, address, data_word in pending.get(cycle, []):
            if kind == EVENT_WRITE:
                model.write_register(address, data_word)
            elif kind == EVENT_CONTROL_RESET:
                model.control_reset()
            elif kind == EVENT_CORE_RESET:
                model.core_reset()
                reset_until = cycle + data_word + 2
            else:
                raise ValueError(f"unknown event kind {kind}")
        if cycle < reset_until:
            continue
        model.step(cycle, valid, header, data)

    if any(cycle >= len(stimulus) for cycle in pending):
        raise ValueError("an event lies beyond the end of the stimulus")
    return model
