#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes the test vectors in tests/cases
# -----------------------------------------------------------------------------
"""Writes every test case into tests/cases/<case>/ with fixed seeds, so a
rerun gives identical files.

The weight tables are test tables, not the standard's default weights: a
smooth function of frequency per channel, with the factors s(v)·s(u) of the
frequency that each position feeds folded in, as the tile expects.
Coefficients are quantized values of Laplacian amplitude that decays with
frequency. LLF values follow a smooth image with XYB Y between 0.2 and 0.8,
X near zero and B near Y.
"""

import argparse
import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cycle_model  # noqa: E402
import weight_map  # noqa: E402
import yatton_model as model  # noqa: E402

CASES = ("workload", "strategies", "stalls", "frames", "held_header", "errors", "after_reset",
         "short_reset", "shift_entry", "registers")

OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR = 0x01, 0x02, 0x03, 0x04
OP_READ_IGNORE, OP_POLL_IDLE, OP_WAIT_PIXELS, OP_HOLD_READY = 0x05, 0x06, 0x07, 0x08
OP_READY_RATE, OP_WAIT_CYCLES = 0x09, 0x0A
OP_END = 0xFF

BEAT_END = 0xFFFFFFFFFFFFFFFF
PIXEL_END = 0x1FFFFFFFFFFFFF
BLOCK_END = 0xFFFFFFFF

IN_SCOPE = tuple(sorted(model.STRATEGIES))

# pixel shares of the sustained workload mix, as (strategies, share)
WORKLOAD_MIX = (
    ((model.DCT2X2, model.DCT4X4, model.DCT4X8, model.DCT8X4), 0.05),
    ((model.DCT8,), 0.30),
    ((model.DCT8X16, model.DCT16X8), 0.15),
    ((model.DCT16X16,), 0.20),
    ((model.DCT8X32, model.DCT32X8, model.DCT16X32, model.DCT32X16), 0.10),
    ((model.DCT32X32,), 0.10),
    ((model.DCT32X64, model.DCT64X32), 0.05),
    ((model.DCT64X64,), 0.05),
)

# -----------------------------------------------------------------------------
# Weight tables
# -----------------------------------------------------------------------------

CHANNEL_STEP = (0.0015, 0.008, 0.010)


def class_factor(weight_class, row, col):
    """s(.)·s(.) of the frequency fed by table position (row, col)."""
    s = model.scale_factor
    if weight_class == 1:
        return 1.0
    if weight_class == 2:
        return s(row // 2) * s(col // 2)
    if weight_class == 3:
        # DCT4X8 reads T[v][u], DCT8X4 reads T[u][v]: both feed (row div 2, col)
        return s(row // 2) * s(col)
    return s(row) * s(col)


def weight_tables():
    """Integer tables (a x b lists) for all 33 tables."""
    tables = []
    for table in range(weight_map.TABLES):
        weight_class, channel = divmod(table, 3)
        rows, cols = weight_map.table_size(table)
        values = []
        for row in range(rows):
            line = []
            for col in range(cols):
                frequency = math.hypot(row / rows, col / cols) / math.sqrt(2.0)
                omega = CHANNEL_STEP[channel] * (1.0 + 6.0 * frequency ** 1.5)
                real = omega * class_factor(weight_class, row, col)
                line.append(min(int(round(real * 2 ** 18)), (1 << 19) - 1))
            values.append(line)
        tables.append(values)
    return tables


def tables_of(strategies):
    used = set()
    for code in strategies:
        for channel in range(3):
            used.add(model.weight_table(code, channel))
    return sorted(used)


# -----------------------------------------------------------------------------
# Varblocks
# -----------------------------------------------------------------------------

AMPLITUDE = (0.6, 1.5, 1.2)


def make_block(generator, code, tag, extreme=False):
    """A varblock of realistic coefficients. With extreme, a few positions get
    magnitudes 1, 2 and 75 or more to reach every case of adj(q)."""
    rows, cols = model.block_size(code)
    luma = generator.uniform(0.25, 0.7)
    means = {model.CHANNEL_Y: luma,
             model.CHANNEL_X: generator.uniform(-0.02, 0.02),
             model.CHANNEL_B: luma + generator.uniform(-0.05, 0.05)}
    values = []
    for channel in range(3):
        array = numpy.zeros((rows, cols), dtype=numpy.int64)
        for v in range(rows):
            for u in range(cols):
                if model.is_lowest_frequency(code, v, u):
                    if v == 0 and u == 0:
                        real = means[channel]
                    else:
                        spread = 0.03 if channel != model.CHANNEL_X else 0.004
                        real = generator.uniform(-spread, spread) / (1 + v + u)
                    real *= model.scale_factor(v) * model.scale_factor(u)
                    array[v, u] = int(round(real * 4096))
                    continue
                # larger blocks cover smoother areas, so their amplitudes are smaller
                frequency = math.hypot(v / rows, u / cols) / math.sqrt(2.0)
                scale = (AMPLITUDE[channel] * math.exp(-4.0 * frequency)
                         * 8.0 / math.sqrt(rows * cols))
                array[v, u] = int(round(generator.laplace(0.0, scale)))
        values.append(array)
    if extreme:
        for channel in range(3):
            for q in (1, -1, 2, -2, 3, 75, -80, 200):
                v = int(generator.integers(0, rows))
                u = int(generator.integers(0, cols))
                if not model.is_lowest_frequency(code, v, u):
                    values[channel][v, u] = q
    qmul = int(generator.integers(2458, 6554))
    factor_x = int(generator.integers(-30, 31))
    factor_b = int(generator.integers(924, 1125))
    return model.Varblock(code, qmul, factor_x, factor_b, tag, values)


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class CaseBuilder:
    """Collects beats and APB operations and runs them through the model in
    the order that the bench uses: an operation with trigger k starts once k
    beats have been accepted, and beat k + 1 is not sent before it ends."""

    def __init__(self, name, tile=None):
        self.name = name
        self.tile = tile or model.Tile(reference=True)
        self.beats = []
        self.ops = []
        self.notes = []

    # beats -------------------------------------------------------------------

    def send(self, beats):
        for beat in beats:
            self.tile.beat(beat)
            self.beats.append(beat)

    def frame(self, bypass):
        self.send([model.frame_header_beat(bypass)])

    def block(self, block):
        self.send(model.varblock_beats(block))

    def pixel_count(self):
        return sum(len(delivered.pixels) for delivered in self.tile.delivered)

    # APB ---------------------------------------------------------------------

    def op(self, op, address=0, data=0):
        self.ops.append((len(self.beats), op, address, data))

    def write(self, address, data, expect_error=False):
        error = self.tile.write(address, data)
        if error != expect_error:
            raise AssertionError("%s: write of 0x%03x gives pslverr %d" % (self.name, address, error))
        self.op(OP_WRITE_ERROR if error else OP_WRITE, address, data)

    def read(self, address, expect_error=False):
        data, error = self.tile.read(address)
        if error != expect_error:
            raise AssertionError("%s: read of 0x%03x gives pslverr %d" % (self.name, address, error))
        if data is None:
            raise AssertionError("%s: read of an unloaded weight word" % self.name)
        self.op(OP_READ_ERROR if error else OP_READ, address, 0 if error else data)
        return data

    def poll_idle(self):
        if not self.tile.idle():
            raise AssertionError("%s: poll of IDLE inside a varblock would never end" % self.name)
        self.op(OP_POLL_IDLE, model.REGISTER_STATUS, 0)

    def wait_pixels(self):
        self.op(OP_WAIT_PIXELS, 0, self.pixel_count())

    def hold_ready(self, beats):
        self.op(OP_HOLD_READY, 0, beats)

    def ready_rate(self, share):
        self.op(OP_READY_RATE, 0, share)

    def wait_cycles(self, cycles):
        self.op(OP_WAIT_CYCLES, 0, cycles)

    def load_weights(self, tables, values):
        """Writes whole tables through WEIGHT_ADDR, WEIGHT_DATA0 and
        WEIGHT_DATA1, setting the address only where auto-increment does not
        already point at the next word."""
        words = []
        for table in tables:
            words += self.tile.weights.table_words(table, values[table])
        words.sort()
        address = None
        for macro, word, low, high in words:
            target = (macro << 11) | word
            if target != address:
                self.write(model.REGISTER_WEIGHT_ADDR, target)
            self.write(model.REGISTER_WEIGHT_DATA0, low)
            self.write(model.REGISTER_WEIGHT_DATA1, high)
            address = self.tile.weight_address

    def load_settings(self, settings):
        for address, data in self.tile.settings_writes(settings):
            self.write(address, data)

    # output ------------------------------------------------------------------

    def write_files(self, directory):
        directory = pathlib.Path(directory) / self.name
        directory.mkdir(parents=True, exist_ok=True)

        lines = ["%016X" % beat for beat in self.beats] + ["%016X" % BEAT_END]
        (directory / "beats.hex").write_text("\n".join(lines) + "\n")

        lines = []
        blocks = []
        for delivered in self.tile.delivered:
            lines += ["%013X" % word for word in delivered.pixels]
            blocks.append("%08X" % ((delivered.strategy << 24) | len(delivered.pixels)))
        lines.append("%013X" % PIXEL_END)
        blocks.append("%08X" % BLOCK_END)
        (directory / "pixels.hex").write_text("\n".join(lines) + "\n")
        (directory / "blocks.hex").write_text("\n".join(blocks) + "\n")

        lines = []
        last_trigger = 0
        for trigger, op, address, data in self.ops:
            if trigger < last_trigger:
                raise AssertionError("%s: triggers out of order" % self.name)
            last_trigger = trigger
            lines.append("%06X%02X%04X%08X" % (trigger, op, address & 0xFFFF, data & 0xFFFFFFFF))
        lines.append("%06X%02X%04X%08X" % (0xFFFFFF, OP_END, 0xFFFF, 0xFFFFFFFF))
        (directory / "apb.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        counts = {}
        for delivered in self.tile.delivered:
            counts[delivered.strategy] = counts.get(delivered.strategy, 0) + 1
        return "%-12s beats %7d  ops %6d  blocks %5d  pixels %7d" % (
            self.name, len(self.beats), len(self.ops), len(self.tile.delivered), self.pixel_count())


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def workload_blocks():
    """Block codes of the sustained mix with the fewest pixels that keeps the
    shares exact and every strategy present. The strategies of one row of
    the mix share its pixels equally."""
    total = 4096 / 0.05
    codes = []
    for strategies, share in WORKLOAD_MIX:
        pixels = int(round(total * share / len(strategies)))
        for code in strategies:
            rows, cols = model.block_size(code)
            if pixels % (rows * cols):
                raise AssertionError("share of %s cannot be met exactly" % model.strategy_name(code))
            codes += [code] * (pixels // (rows * cols))
    return codes


def case_workload(values):
    generator = numpy.random.default_rng(101)
    case = CaseBuilder("workload")
    case.load_weights(range(weight_map.TABLES), values)
    case.poll_idle()
    codes = workload_blocks()
    generator.shuffle(codes)
    case.frame(False)
    for tag, code in enumerate(codes):
        case.block(make_block(generator, int(code), tag))
    return case


def case_strategies(values):
    generator = numpy.random.default_rng(102)
    case = CaseBuilder("strategies")
    case.load_weights(range(weight_map.TABLES), values)
    case.poll_idle()
    tag = 0
    for bypass in (False, True):
        case.frame(bypass)
        for code in IN_SCOPE:
            case.block(make_block(generator, code, tag, extreme=True))
            tag += 1
    return case


def case_stalls(values):
    generator = numpy.random.default_rng(103)
    codes = ([model.DCT8] * 20 + [model.DCT16X16] * 4 + [model.DCT8X16, model.DCT16X8] * 4
             + [model.DCT32X32] + [model.DCT8X32, model.DCT32X8] * 2
             + [model.DCT4X4, model.DCT2X2] * 4)
    generator.shuffle(codes)
    case = CaseBuilder("stalls")
    case.load_weights(tables_of(codes), values)
    case.poll_idle()
    case.frame(False)
    for tag, code in enumerate(codes):
        case.block(make_block(generator, int(code), tag))
    return case


def settings_variant(generator):
    """Converter settings near the defaults, as software might load them."""
    matrix = [int(round(value * generator.uniform(0.9, 1.1))) for value in model.DEFAULT_MATRIX]
    cbrt_bias = [int(generator.integers(9000, 11500)) for _ in range(3)]
    bias = [int(round((value / 65536.0) ** 3 * 65536)) for value in cbrt_bias]
    return model.Settings(matrix, cbrt_bias, bias)


def case_frames(values):
    generator = numpy.random.default_rng(104)
    codes = [model.DCT8, model.DCT16X16, model.DCT8X16, model.DCT16X8, model.DCT32X32,
             model.DCT64X64, model.DCT4X8]
    case = CaseBuilder("frames")
    case.load_weights(tables_of(codes), values)
    case.poll_idle()
    tag = 0

    def blocks(frame_codes):
        nonlocal tag
        for code in frame_codes:
            case.block(make_block(generator, code, tag))
            tag += 1

    # frame 1, RGB, ends in DCT8
    case.frame(False)
    blocks([model.DCT16X16, model.DCT8X16, model.DCT8])

    # frame 2, bypass, ends in DCT64X64
    case.frame(True)
    blocks([model.DCT8, model.DCT32X32, model.DCT64X64])

    # frame 3, RGB, settings written and committed after its second block
    case.frame(False)
    blocks([model.DCT8, model.DCT16X8])
    first = settings_variant(generator)
    case.load_settings(first)
    case.write(model.REGISTER_CONTROL, 1)
    case.read(model.REGISTER_CONTROL)
    blocks([model.DCT4X8, model.DCT8])

    # frame 4 takes the commit into copy 1
    case.frame(False)
    blocks([model.DCT8, model.DCT8, model.DCT16X8])

    # frame A, copy 0; frames A and B hold one block each, so that both fit
    # in the pixel store while pix_ready is held low
    case.load_settings(settings_variant(generator))
    case.write(model.REGISTER_CONTROL, 1)
    header_a = len(case.beats)
    first_pixel_a = case.pixel_count()
    case.frame(False)
    blocks([model.DCT8X16])

    # frame B, copy 1
    case.load_settings(settings_variant(generator))
    case.write(model.REGISTER_CONTROL, 1)
    header_b = len(case.beats)
    case.frame(False)
    blocks([model.DCT8])

    # frame C settings while frame A may still wait; C's header must wait
    trigger_c = len(case.beats)
    case.load_settings(settings_variant(generator))
    case.write(model.REGISTER_CONTROL, 1)
    header_c = len(case.beats)
    case.frame(False)
    blocks([model.DCT16X16, model.DCT8])

    case.poll_idle()
    case.wait_pixels()
    case.read(model.REGISTER_STATUS)
    case.read(model.REGISTER_CONTROL)
    case.notes = [
        "the headers of frames A, B and C are beats %d, %d and %d (counted from 0)" % (
            header_a, header_b, header_c),
        "frame C's settings and commit run at trigger %d. pix_ready must be held low "
        "from pixel %d (counted from 0, the first of frame A) until they have completed, "
        "and frame C's header must then wait until frame A's pixels have left"
        % (trigger_c, first_pixel_a),
    ]
    return case


def distant_settings(settings):
    """Settings far from the given ones: R and B rows swapped and scaled by
    0.8, and a larger cube-root bias."""
    rows = [settings.matrix[3 * row:3 * row + 3] for row in (2, 1, 0)]
    matrix = [int(round(0.8 * value)) for row in rows for value in row]
    cbrt_bias = [12500, 12800, 13100]
    bias = [int(round((value / 65536.0) ** 3 * 65536)) for value in cbrt_bias]
    return model.Settings(matrix, cbrt_bias, bias)


def case_held_header(values):
    generator = numpy.random.default_rng(109)
    case = CaseBuilder("held_header")
    case.load_weights(tables_of([model.DCT8, model.DCT16X16]), values)
    case.poll_idle()
    tag = 0x200

    def blocks(frame_codes):
        nonlocal tag
        for code in frame_codes:
            case.block(make_block(generator, code, tag))
            tag += 1

    # frame D on its own settings, one DCT8 delivered
    first = settings_variant(generator)
    case.ready_rate(256)
    case.load_settings(first)
    case.write(model.REGISTER_CONTROL, 1)
    case.frame(False)
    blocks([model.DCT8])
    case.wait_pixels()

    # The output trickles while six DCT16X16 and a DCT8 cut after one beat
    # fill the tile. Frame E's header aborts the DCT8 and then waits in the
    # input for the abort, which the output held low keeps from draining.
    case.ready_rate(16)
    blocks([model.DCT16X16] * 6)
    case.send(model.varblock_beats(make_block(generator, model.DCT8, tag))[:2])
    aborted = tag
    tag += 1
    case.frame(False)
    case.ready_rate(0)
    case.read(model.REGISTER_CONTROL)

    # settings and commit for frame F while E's header waits
    case.wait_cycles(1000)
    case.read(model.REGISTER_CONTROL)
    case.load_settings(distant_settings(first))
    case.write(model.REGISTER_CONTROL, 1)
    case.ready_rate(256)

    # frame E keeps D's settings and leaves the commit to F
    blocks([model.DCT8])
    case.poll_idle()
    case.read(model.REGISTER_CONTROL)
    case.frame(False)
    blocks([model.DCT8])

    case.poll_idle()
    case.wait_pixels()
    case.read(model.REGISTER_CONTROL)
    if case.read(model.REGISTER_ERROR) != model.ERROR_ABORT:
        raise AssertionError("held_header: ERROR is not ABORT alone")
    if case.read(model.REGISTER_ERROR_TAG) != aborted:
        raise AssertionError("held_header: ERROR_TAG is not the aborted DCT8")
    case.write(model.REGISTER_ERROR, model.ERROR_ABORT)
    case.read(model.REGISTER_ERROR)
    return case


def case_errors(values):
    generator = numpy.random.default_rng(105)
    codes = [model.DCT8, model.DCT16X16, model.DCT8X16, model.DCT4X4]
    case = CaseBuilder("errors")
    case.load_weights(tables_of(codes), values)
    case.poll_idle()
    tag = 0x100

    def complete(code=model.DCT8):
        nonlocal tag
        case.block(make_block(generator, code, tag))
        tag += 1

    def check(expected_bits, expected_tag):
        case.poll_idle()
        if case.read(model.REGISTER_ERROR) != expected_bits:
            raise AssertionError("errors: ERROR is not 0x%x" % expected_bits)
        if case.read(model.REGISTER_ERROR_TAG) != expected_tag:
            raise AssertionError("errors: ERROR_TAG is not 0x%x" % expected_tag)
        case.write(model.REGISTER_ERROR, expected_bits)
        case.read(model.REGISTER_ERROR)

    case.frame(False)
    complete()

    # truncated varblocks, one per channel; the last is cut by a frame header
    for channel_beats, code in ((5, model.DCT16X16), (128 + 9, model.DCT16X16),
                                (64 + 64 + 20, model.DCT8X16)):
        truncated = make_block(generator, code, tag)
        case.send(model.varblock_beats(truncated)[:1 + channel_beats])
        aborted = tag
        tag += 1
        if code == model.DCT8X16:
            case.frame(False)
        complete(model.DCT16X16 if code == model.DCT8X16 else model.DCT8)
        check(model.ERROR_ABORT, aborted)

    # header that finds the input out of credits: pix_ready is held low, so
    # two DCT8 blocks stay in the pixel store and the third waits for a pixel
    # half, its header and 15 beats holding all 16 credits of the input
    held = [model.varblock_beats(make_block(generator, model.DCT8, tag + index)) for index in range(2)]
    starved = model.varblock_beats(make_block(generator, model.DCT8, tag + 2))[:1 + 15]
    aborted = tag + 2
    tag += 3
    case.hold_ready(len(case.beats) + sum(len(beats) for beats in held) + len(starved) + 1)
    for beats in held:
        case.send(beats)
    case.send(starved)
    complete()
    check(model.ERROR_ABORT, aborted)

    # strategies out of scope, each with the beats of its size
    for code, size in ((model.IDENTITY, 8 * 8), (model.AFV0, 8 * 8), (model.DCT128X128, 128 * 128)):
        header = model.varblock_header_beat(code, 4096, 0, 1024, tag)
        case.send([header] + [model.coefficient_beat(index, -index) for index in range(3 * size // 2)])
        rejected = tag
        tag += 1
        complete(model.DCT4X4)
        check(model.ERROR_STRATEGY, rejected)
    last_tag = rejected

    # reserved beat type inside a varblock and between varblocks
    block = make_block(generator, model.DCT8X16, tag)
    tag += 1
    beats = model.varblock_beats(block)
    case.send(beats[:40] + [0x7000000000000000 | 0x1234] + beats[40:])
    case.send([0xF0000000000000AB])
    complete()
    check(model.ERROR_BEAT, last_tag)

    # coefficient beat with no varblock open
    case.send([model.coefficient_beat(1, 2)])
    complete()
    check(model.ERROR_BEAT, last_tag)

    # weight accesses inside an open varblock are refused
    block = make_block(generator, model.DCT8, tag)
    tag += 1
    beats = model.varblock_beats(block)
    case.send(beats[:30])
    case.write(model.REGISTER_WEIGHT_ADDR, 0)
    case.write(model.REGISTER_WEIGHT_DATA1, 0x12345, expect_error=True)
    case.read(model.REGISTER_WEIGHT_DATA0, expect_error=True)
    case.read(model.REGISTER_WEIGHT_DATA1, expect_error=True)
    case.send(beats[30:])
    check(model.ERROR_WEIGHT, last_tag)

    # parity: one word of the DCT8 Y table written with inverted parity
    table = model.weight_table(model.DCT8, model.CHANNEL_Y)
    macro, word, _ = case.tile.weights.location(table, 2, 2)
    case.write(model.REGISTER_CONTROL, 2)
    case.write(model.REGISTER_WEIGHT_ADDR, (macro << 11) | word)
    case.write(model.REGISTER_WEIGHT_DATA0, values[table][2][2])
    case.write(model.REGISTER_WEIGHT_DATA1, values[table][2][3])
    case.write(model.REGISTER_CONTROL, 0)
    case.read(model.REGISTER_CONTROL)
    parity_tag = tag
    complete()
    check(model.ERROR_PARITY, parity_tag)

    # the word written back with good parity clears the condition
    case.write(model.REGISTER_WEIGHT_ADDR, (macro << 11) | word)
    case.write(model.REGISTER_WEIGHT_DATA0, values[table][2][2])
    case.write(model.REGISTER_WEIGHT_DATA1, values[table][2][3])
    complete()
    check(0, parity_tag)
    case.notes = ["parity word: table %d row 2 columns 2 and 3, macro %d word %d" % (table, macro, word)]
    return case


def case_after_reset(values):
    generator = numpy.random.default_rng(106)
    codes = [model.DCT8, model.DCT4X8, model.DCT16X16, model.DCT8X4, model.DCT2X2, model.DCT8X16]
    case = CaseBuilder("after_reset")
    case.load_weights(tables_of(codes), values)
    case.poll_idle()
    case.frame(False)
    for tag, code in enumerate(codes):
        case.block(make_block(generator, code, tag))
    return case


def case_shift_entry(values):
    """DCT8 and DCT8X16 varblocks in two frames, sent back to back, that are
    in flight when shift mode is entered, and sent again after the resets."""
    generator = numpy.random.default_rng(107)
    codes = [model.DCT8, model.DCT8X16]
    case = CaseBuilder("shift_entry")
    case.load_weights(tables_of(codes), values)
    case.poll_idle()
    tag = 0
    for frame in range(2):
        case.frame(False)
        for index in range(3):
            case.block(make_block(generator, codes[(frame + index) % 2], tag))
            tag += 1
    return case


def case_short_reset(values):
    """Bypass DCT8 blocks for a two-cycle core reset with the output stalled.
    The reset leaves pixel 3 of the first block in the output with pixel 4
    one stage behind it, so a steep horizontal ramp in B makes the two differ
    in the upper byte of B."""
    generator = numpy.random.default_rng(108)
    case = CaseBuilder("short_reset")
    case.load_weights(tables_of([model.DCT8]), values)
    case.poll_idle()
    case.frame(True)
    for tag in range(3):
        block = make_block(generator, model.DCT8, tag)
        if tag == 0:
            block.values[model.CHANNEL_B][0, 1] = 24
        case.block(block)
    first = case.tile.delivered[0].pixels
    if (first[3] >> 40) & 0xFF == (first[4] >> 40) & 0xFF:
        raise AssertionError("short_reset: pixels 3 and 4 share the upper byte of B")
    return case


def case_registers(values):
    case = CaseBuilder("registers")
    tile = case.tile

    # reset values
    for address in (model.REGISTER_ID, model.REGISTER_CONTROL, model.REGISTER_STATUS,
                    model.REGISTER_ERROR, model.REGISTER_ERROR_TAG, model.REGISTER_WEIGHT_ADDR):
        case.read(address)
    for index in range(9):
        case.read(model.REGISTER_MATRIX + 4 * index)
    for index in range(3):
        case.read(model.REGISTER_CBRT_BIAS + 4 * index)
        case.read(model.REGISTER_BIAS + 4 * index)

    # read-write patterns
    patterns = (0xFFFFFFFF, 0xAAAAAAAA, 0x55555555, 0x00000000, 0x12345678)
    for address in ([model.REGISTER_WEIGHT_ADDR]
                    + [model.REGISTER_MATRIX + 4 * i for i in range(9)]
                    + [model.REGISTER_CBRT_BIAS + 4 * i for i in range(3)]
                    + [model.REGISTER_BIAS + 4 * i for i in range(3)]):
        for pattern in patterns:
            case.write(address, pattern)
            case.read(address)
    case.load_settings(model.Settings())
    case.write(model.REGISTER_WEIGHT_ADDR, 0)

    # CONTROL: PARITY_INVERT follows writes, COMMIT is set by 1 only
    for data in (2, 0, 1, 0, 2, 3):
        case.write(model.REGISTER_CONTROL, data)
        case.read(model.REGISTER_CONTROL)
    case.write(model.REGISTER_CONTROL, 0)

    # W1C on a clear register
    case.write(model.REGISTER_ERROR, 0x1F)
    case.read(model.REGISTER_ERROR)

    # read-only registers
    for address in (model.REGISTER_ID, model.REGISTER_STATUS, model.REGISTER_ERROR_TAG):
        case.write(address, 0xFFFFFFFF, expect_error=True)
        case.read(address)

    # unmapped addresses
    for address in (0x020, 0x024, 0x03C, 0x07C, 0x080, 0x100, 0x800, 0xFFFC):
        case.write(address, 0xA5A5A5A5, expect_error=True)
        case.read(address, expect_error=True)

    # weight words in several macros, with auto-increment across macro ends
    words = ((0, 0, 0x12345, 0x6789A), (0, 1, 0x7FFFF, 0x00000), (2, 2047, 0x55555, 0x2AAAA),
             (3, 0, 0x00001, 0x40000), (3, 1000, 0x3C3C3, 0x43C3C), (6, 2047, 0x0F0F0, 0x70F0F),
             (5, 777, 0x00000, 0x7FFFF))
    for macro, word, low, high in words:
        case.write(model.REGISTER_WEIGHT_ADDR, (macro << 11) | word)
        case.write(model.REGISTER_WEIGHT_DATA0, low)
        case.write(model.REGISTER_WEIGHT_DATA1, high)
        case.read(model.REGISTER_WEIGHT_ADDR)
    # macro 2 word 2047 is followed by macro 3 word 0, macro 6 word 2047 by macro 0 word 0
    case.write(model.REGISTER_WEIGHT_ADDR, (2 << 11) | 2047)
    case.write(model.REGISTER_WEIGHT_DATA0, 0x11111)
    case.write(model.REGISTER_WEIGHT_DATA1, 0x22222)
    case.write(model.REGISTER_WEIGHT_DATA0, 0x33333)
    case.write(model.REGISTER_WEIGHT_DATA1, 0x44444)
    case.read(model.REGISTER_WEIGHT_ADDR)
    case.write(model.REGISTER_WEIGHT_ADDR, (6 << 11) | 2047)
    case.write(model.REGISTER_WEIGHT_DATA0, 0x55555)
    case.write(model.REGISTER_WEIGHT_DATA1, 0x66666)
    case.read(model.REGISTER_WEIGHT_ADDR)
    for macro, word in ((0, 0), (0, 1), (2, 2047), (3, 0), (3, 1000), (6, 2047), (5, 777)):
        case.write(model.REGISTER_WEIGHT_ADDR, (macro << 11) | word)
        case.read(model.REGISTER_WEIGHT_DATA0)
        case.read(model.REGISTER_WEIGHT_DATA1)
        case.read(model.REGISTER_WEIGHT_ADDR)

    # macro 7 is refused and the address does not move
    case.write(model.REGISTER_WEIGHT_ADDR, (7 << 11) | 5)
    case.write(model.REGISTER_WEIGHT_DATA0, 0x1)
    case.write(model.REGISTER_WEIGHT_DATA1, 0x2, expect_error=True)
    case.read(model.REGISTER_WEIGHT_DATA0, expect_error=True)
    case.read(model.REGISTER_WEIGHT_DATA1, expect_error=True)
    case.read(model.REGISTER_WEIGHT_ADDR)
    case.read(model.REGISTER_ERROR)

    # status after all of it
    case.read(model.REGISTER_STATUS)
    assert tile.idle()
    return case


BUILDERS = {
    "workload": case_workload,
    "strategies": case_strategies,
    "stalls": case_stalls,
    "frames": case_frames,
    "held_header": case_held_header,
    "errors": case_errors,
    "after_reset": case_after_reset,
    "short_reset": case_short_reset,
    "shift_entry": case_shift_entry,
    "registers": case_registers,
}


# -----------------------------------------------------------------------------
# Tolerance set
# -----------------------------------------------------------------------------

# Flat weights and small coefficients bring out the rounding of the large
# transforms and of the bias adjustment, which the realistic blocks hide.
# The 32 and 64 point strategies get the most pixels because their worst
# case is the one to find.
SMOOTH_STEP = 0.001
SMOOTH_SEEDS = (301, 302, 303, 304, 305, 306, 307, 308)
SMOOTH_BYPASS_SEEDS = 2

# blocks per seed, by the longer side
SMOOTH_BLOCKS = {8: 32, 16: 16, 32: 12, 64: 8}
SMOOTH_LLF_RANGE = {model.CHANNEL_X: (-40, 40), model.CHANNEL_Y: (1000, 3000),
                    model.CHANNEL_B: (-100, 100)}


def smooth_tables():
    """All 33 tables at omega = SMOOTH_STEP, with s(.)·s(.) folded in."""
    tables = []
    for table in range(weight_map.TABLES):
        weight_class = table // 3
        rows, cols = weight_map.table_size(table)
        tables.append([[int(round(SMOOTH_STEP * class_factor(weight_class, row, col) * 2 ** 18))
                        for col in range(cols)] for row in range(rows)])
    return tables


def make_smooth_block(generator, code, tag):
    """LLF values near a flat colour and a quarter of the other positions
    uniform in -3 to 3, with qmul 1.0, fx 0 and fb 1.0."""
    rows, cols = model.block_size(code)
    values = []
    for channel in range(3):
        array = generator.integers(-3, 4, (rows, cols))
        array[generator.random((rows, cols)) >= 0.25] = 0
        array[:rows // 8, :cols // 8] = generator.integers(-10, 10, (rows // 8, cols // 8))
        array[0, 0] = generator.integers(*SMOOTH_LLF_RANGE[channel])
        values.append(array)
    return model.Varblock(code, 4096, 0, 1024, tag, values)


def loaded_tile(tables):
    tile = model.Tile(reference=True)
    for table in range(weight_map.TABLES):
        tile.weights.load_table(table, tables[table])
    return tile


def drain(tile):
    delivered = tile.delivered
    tile.delivered = []
    return delivered


def tolerance_set():
    """Delivered blocks of every strategy, RGB and bypass, for the tolerance
    check: realistic blocks on the test tables, then smooth blocks on flat
    tables. No block carries extreme values, which saturate by design."""
    generator = numpy.random.default_rng(107)
    tile = loaded_tile(weight_tables())
    tag = 0
    for bypass in (False, True):
        tile.beat(model.frame_header_beat(bypass))
        for code in IN_SCOPE:
            rows, cols = model.block_size(code)
            count = max(2, 64 * 64 // (rows * cols) // 4)
            for index in range(min(count, 24)):
                for beat in model.varblock_beats(make_block(generator, code, tag)):
                    tile.beat(beat)
                tag += 1
                yield from drain(tile)

    tile = loaded_tile(smooth_tables())
    for bypass in (False, True):
        tile.beat(model.frame_header_beat(bypass))
        for seed in SMOOTH_SEEDS[:SMOOTH_BYPASS_SEEDS] if bypass else SMOOTH_SEEDS:
            generator = numpy.random.default_rng(seed)
            for code in IN_SCOPE:
                for index in range(SMOOTH_BLOCKS[max(model.block_size(code))]):
                    for beat in model.varblock_beats(make_smooth_block(generator, code, tag)):
                        tile.beat(beat)
                    tag += 1
                    yield from drain(tile)


# -----------------------------------------------------------------------------
# README
# -----------------------------------------------------------------------------

README = """\
.. ----------------------------------------------------------------------------
.. README.rst : test vectors of the tile
.. ----------------------------------------------------------------------------

==========
Test cases
==========

Every file below this directory is generated by model/gen_cases.py from
fixed seeds, and is rewritten identically by::

    python3 model/gen_cases.py --out tests/cases

Do not edit the files by hand. Each case directory holds four files, plain
hex for ``$readmemh`` with one word per line.

.. table:: Files of a case

   ============  ======  ==============================================  ==================
   File          Digits  Word                                            Terminator
   ============  ======  ==============================================  ==================
   beats.hex     16      one 64-bit beat, in stream order                ``FFFFFFFFFFFFFFFF``
   pixels.hex    13      {3'b0, last, data[47:0]}, in delivery order     ``1FFFFFFFFFFFFF``
   apb.hex       20      {trigger[23:0], op[7:0], address, data}         op ``FF``
   blocks.hex    8       {strategy[7:0], 8'h00, pixel count[15:0]}       ``FFFFFFFF``
   ============  ======  ==============================================  ==================

The APB operations are listed below.

.. table:: APB operations

   ====  ===============================================
   Op    Operation
   ====  ===============================================
   0x01  write, expect OKAY
   0x02  read and compare the data, expect OKAY
   0x03  write, expect PSLVERR
   0x04  read, expect PSLVERR
   0x05  read, ignore the data, expect OKAY
   0x06  poll ``STATUS`` until IDLE is 1
   0x07  wait until the count of pixels in the data field has been received
   0x08  hold ``pix_ready`` low until the count of beats in the data field has been taken
   0x09  drive ``pix_ready`` high in each cycle with a probability of data / 256
   0x0A  wait the count of core cycles in the data field
   0xFF  end
   ====  ===============================================

The expected values assume that an operation with trigger k starts once k
beats have been accepted, and that beat k + 1 is not sent until the
operation has completed. The operations of one trigger run in file order.
Polls of IDLE are placed only where no varblock is open.

Coefficients are realistic quantized values, and the weight tables are test
tables (a smooth function of frequency with the factors s(v)·s(u) folded
in), not the standard's defaults. The cases are listed below.

.. table:: Cases

{cases}
"""

CASE_TEXT = {
    "workload": "sustained workload mix, full weight load, default settings",
    "strategies": "all tables, every strategy once in RGB and once in bypass",
    "stalls": "short mix for random stalls on both streams",
    "frames": "bypass switches, mid-frame commit, copy overwrite that must wait",
    "held_header": "commit written while a frame header waits for an abort to drain",
    "errors": "aborts, one without input credit, strategies out of scope, reserved beats, weight access, parity",
    "after_reset": "short mix with its own weight load, sent after a reset",
    "short_reset": "bypass DCT8 blocks, the first with a ramp in B, for a two-cycle reset",
    "shift_entry": "DCT8 and DCT8X16 in two frames with their own weight load, in flight when shift is entered",
    "registers": "register reset values, patterns, errors, weight access",
}


def readme_text(builders):
    rows = [("Case", "Blocks", "Pixels", "Contents")]
    notes = []
    for case in builders:
        rows.append((case.name, str(len(case.tile.delivered)), str(case.pixel_count()),
                     CASE_TEXT[case.name]))
        notes += ["%s: %s." % (case.name, note) for note in case.notes]
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(),
             rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows[1:]]
    lines.append(rule)
    text = README.replace("{cases}", "\n".join(lines))
    if notes:
        text += "\nPositions that the bench needs are listed below.\n\n"
        text += "\n".join("- %s" % note for note in notes) + "\n"
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="test vector generator")
    parser.add_argument("--out", default="tests/cases", help="directory of the cases")
    parser.add_argument("--case", action="append", choices=CASES,
                        help="write only this case (repeatable); the README is then left alone")
    args = parser.parse_args(argv)

    values = weight_tables()
    names = args.case or list(CASES)
    builders = []
    for name in names:
        case = BUILDERS[name](values)
        case.write_files(args.out)
        builders.append(case)
        print(case.summary())

        if name == "workload":
            result = cycle_model.simulate([d.strategy for d in case.tile.delivered], lanes=4)
            print("  workload pixels %d, model cycles per pixel at LANES = 4: %.3f"
                  % (case.pixel_count(), result.cycles_per_pixel))

    if not args.case:
        readme = pathlib.Path(args.out) / "README.rst"
        readme.write_text(readme_text(builders))
        print("wrote %s" % readme)
    return 0


if __name__ == "__main__":
    sys.exit(main())
