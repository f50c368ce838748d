#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_frontend_cases.py : stimulus and expectations for the front-end bench
# -----------------------------------------------------------------------------
"""Writes the inputs of tests/frontend/frontend_tb.sv into a build folder.

The files are generated at every run and never committed. Expected samples
come from model/yatton_model.py (sections 3.1 and 3.2 of the specification),
the token order from the rules of section 5.1 and doc/interface.rst.

  stimulus.txt   commands for the bench: B beat, C commit, G beats sent
                 back to back, I idle read, P idle write, U busy pulse,
                 R core reset
  weights.txt    macro, word and 39-bit word of every loaded weight word
  tokens.txt     expected tokens at the dequantizer and at chroma-from-luma
  errors.txt     expected error events in order
"""

import argparse
import pathlib
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import weight_map                 # noqa: E402
import yatton_model as model      # noqa: E402

TOKEN_PAIR, TOKEN_BLOCK, TOKEN_ABORT = 0, 1, 2
BEAT_RESERVED = 0x7


def random_weights(generator):
    tables = []
    for table in range(weight_map.TABLES):
        rows, cols = weight_map.table_size(table)
        values = generator.integers(0, 1 << 14, size=(rows, cols))
        wide = generator.random((rows, cols)) < 0.2
        values[wide] = generator.integers(0, 1 << 19, size=int(wide.sum()))
        values[generator.random((rows, cols)) < 0.02] = (1 << 19) - 1
        tables.append(values)
    return tables


def random_values(generator, code, extreme):
    rows, cols = model.block_size(code)
    values = []
    for _ in range(3):
        choice = generator.random((rows, cols))
        small = generator.integers(-100, 101, size=(rows, cols))
        large = generator.integers(-32768, 32768, size=(rows, cols))
        array = numpy.zeros((rows, cols), dtype=numpy.int64)
        array = numpy.where((choice >= 0.3) & (choice < 0.5),
                            generator.choice([-1, 1], size=(rows, cols)), array)
        array = numpy.where((choice >= 0.5) & (choice < 0.95), small, array)
        array = numpy.where(choice >= 0.95, large, array)
        if extreme:
            array[generator.random((rows, cols)) < 0.05] = 32767
            array[generator.random((rows, cols)) < 0.05] = -32768
        values.append(array.astype(numpy.int64))
    return values


class Builder:
    def __init__(self, generator, store):
        self.generator = generator
        self.store = store
        self.stimulus = []
        self.tokens = []
        self.errors = []
        self.tag = 1
        self.copy = 0
        self.bypass = 0
        self.commit = False
        self.open = None
        self.discarding = False
        self.luma = {}
        self.bad_words = set()

    # ---- stimulus ----------------------------------------------------------

    def beat(self, value):
        self.stimulus.append("B %016x" % value)
        self.decode(value)

    def commit_next(self):
        self.stimulus.append("C")
        self.commit = True

    def busy(self, cycles):
        self.stimulus.append("U %d" % cycles)

    def burst(self, beats):
        self.stimulus.append("G %d" % beats)

    def idle_read(self, macro, word):
        self.stimulus.append("I %d %d" % (macro, word))

    def idle_write(self, macro, word, value):
        self.stimulus.append("P %d %d %010x" % (macro, word, value))

    def reset(self):
        """A core reset between two beats: every token in flight is lost."""
        self.stimulus.append("R")
        self.tokens.append(("R", "R"))
        self.copy = 0
        self.bypass = 0
        self.commit = False
        self.open = None
        self.discarding = False

    def frame(self, bypass):
        self.beat(model.frame_header_beat(bypass))

    def header(self, code, qmul=None, factor_x=None, factor_b=None):
        generator = self.generator
        if qmul is None:
            qmul = int(generator.integers(0, 1 << 16) if generator.random() < 0.2
                       else generator.integers(2458, 6554))
        factor_x = int(generator.integers(-2048, 2048)) if factor_x is None else factor_x
        factor_b = int(generator.integers(-2048, 2048)) if factor_b is None else factor_b
        tag = self.tag
        self.tag += 1
        self.beat(model.varblock_header_beat(code, qmul, factor_x, factor_b, tag))
        return tag

    def block(self, code, extreme=False, stop=None, **fields):
        """A header and its coefficient beats, the first stop beats only."""
        tag = self.header(code, **fields)
        values = random_values(self.generator, code, extreme)
        beats = []
        for channel in model.BEAT_ORDER:
            beats += model.channel_beats(values[channel])
        for value in beats[:stop]:
            self.beat(value)
        return tag

    # ---- reference ---------------------------------------------------------

    def decode(self, value):
        beat_type = value >> 60
        if beat_type == model.BEAT_COEF:
            if self.open is not None:
                self.pair(value)
            elif not self.discarding:
                self.errors.append("beat 0")
            return
        if beat_type not in (model.BEAT_FRAME, model.BEAT_VARBLOCK):
            self.errors.append("beat 0")
            return
        if self.open is not None:
            self.errors.append("abort %d" % self.open["tag"])
            self.tokens.append(("%d" % TOKEN_ABORT, "%d" % TOKEN_ABORT))
            self.open = None
        self.discarding = False
        if beat_type == model.BEAT_FRAME:
            if self.commit:
                self.copy ^= 1
                self.commit = False
            self.bypass = value & 1
            return
        code = (value >> 55) & 0x1F
        tag = value & 0x7FFF
        if code not in model.STRATEGIES:
            self.errors.append("strategy %d" % tag)
            self.discarding = True
            return
        block = {
            "code": code, "qmul": (value >> 39) & 0xFFFF,
            "factor_x": model.signed(value >> 27, 12), "factor_b": model.signed(value >> 15, 12),
            "tag": tag, "index": 0,
        }
        self.open = block
        text = "%d %02x %04x %03x %03x %04x %d %d" % (
            TOKEN_BLOCK, code, block["qmul"], block["factor_x"] & 0xFFF,
            block["factor_b"] & 0xFFF, tag, self.bypass, self.copy)
        self.tokens.append((text, text))

    def pair(self, value):
        block = self.open
        code = block["code"]
        rows, cols = model.block_size(code)
        per_channel = rows * cols // 2
        stream, position = divmod(block["index"], per_channel)
        channel = model.BEAT_ORDER[stream]
        v, half = divmod(position, cols // 2)
        u = 2 * half
        coefficients = (model.signed(value, 16), model.signed(value >> 16, 16))
        llf = [model.is_lowest_frequency(code, v, u + k) for k in range(2)]
        dequantized = []
        corrected = []
        needed = set()
        for k in range(2):
            q = coefficients[k]
            if llf[k]:
                sample = q * 256
            else:
                table = model.weight_table(code, channel)
                row, col = model.weight_position(code, v, u + k)
                macro, word, _ = self.store.location(table, row, col)
                needed.add((macro, word))
                sample = model.dequantize(q, self.store.weight(table, row, col),
                                          block["qmul"], channel)
            dequantized.append(sample)
            index = v * cols + u + k
            if channel == model.CHANNEL_Y:
                self.luma[index] = sample
                corrected.append(sample)
            elif llf[k]:
                corrected.append(sample)
            else:
                factor = block["factor_x"] if channel == model.CHANNEL_X else block["factor_b"]
                corrected.append(model.chroma_from_luma(sample, factor, self.luma[index]))
        if needed & self.bad_words:
            self.errors.append("parity %d" % block["tag"])
        flags = int(llf[0]) | (int(llf[1]) << 1)
        head = "%d %d %d %d %d" % (TOKEN_PAIR, channel, v, u, flags)
        self.tokens.append(
            ("%s %06x %06x" % (head, dequantized[0] & 0xFFFFFF, dequantized[1] & 0xFFFFFF),
             "%s %06x %06x" % (head, corrected[0] & 0xFFFFFF, corrected[1] & 0xFFFFFF)))
        block["index"] += 1
        if block["index"] == 3 * per_channel:
            self.open = None


def build(generator):
    store = model.WeightStore(weight_map.build_map())
    tables = random_weights(generator)
    for table, values in enumerate(tables):
        store.load_table(table, values)
    b = Builder(generator, store)

    # normal blocks of every shape
    b.frame(0)
    for code in (model.DCT8, model.DCT16X8, model.DCT8X16, model.DCT8X4, model.DCT4X8,
                 model.DCT2X2, model.DCT4X4, model.DCT16X16):
        b.block(code)
    b.busy(12)
    b.block(model.DCT32X16)

    # commit into copy 1, bypass on
    b.commit_next()
    b.frame(1)
    b.block(model.DCT16X32)
    b.block(model.DCT32X8)

    # errors: strategy out of scope, its beats dropped, reserved and orphan beats
    b.header(model.IDENTITY)
    for _ in range(5):
        b.beat(model.coefficient_beat(3, 4))
    b.block(model.DCT8)
    b.beat(model.coefficient_beat(1, 2))
    b.block(model.DCT8X32, stop=40)
    b.beat(BEAT_RESERVED << 60)
    rows, cols = model.block_size(model.DCT8X32)
    remaining = 3 * rows * cols // 2 - 40
    for _ in range(remaining):
        b.beat(model.coefficient_beat(int(generator.integers(-300, 300)),
                                      int(generator.integers(-300, 300))))

    # early headers abort the open block, the last one also out of scope
    b.block(model.DCT16X16, stop=50)
    b.block(model.DCT8X16, stop=3)
    b.frame(0)
    b.block(model.DCT8, stop=60)
    b.header(model.AFV0)

    # From idle, a block and then two committing frame headers at once: the
    # first takes the free copy, the second must wait for that block.
    b.idle_read(1, 7)
    b.block(model.DCT8)
    b.commit_next()
    b.frame(0)
    b.commit_next()
    b.frame(1)
    b.block(model.DCT8)

    # weight access while idle, then a block that reads a word of bad parity
    b.idle_read(0, 5)
    table = model.weight_table(model.DCT8, model.CHANNEL_X)
    macro, word, _ = store.location(table, 2, 4)
    good = store.read(macro, word)
    b.idle_write(macro, word, good ^ (1 << 38))
    b.idle_read(macro, word)
    b.bad_words.add((macro, word))
    b.block(model.DCT8)
    b.idle_write(macro, word, good)
    b.bad_words.discard((macro, word))
    b.idle_read(macro, word)

    # large blocks with extreme values for the saturation paths
    b.block(model.DCT64X32, extreme=True, qmul=0xFFFF)
    b.block(model.DCT32X64, extreme=True)
    b.block(model.DCT64X64, extreme=True, qmul=0xFFFF, factor_x=-2048, factor_b=2047)
    b.block(model.DCT32X32)

    # a core reset in the middle of a block, then a commit and normal blocks
    b.block(model.DCT16X16, stop=70)
    b.reset()
    b.block(model.DCT8)
    b.commit_next()
    b.frame(1)
    b.block(model.DCT8X16)
    b.block(model.DCT8)

    # From idle, a frame header without commit straight after one that
    # commits: the second must not take the commit again.
    b.idle_read(2, 9)
    b.commit_next()
    b.burst(2)
    b.frame(0)
    b.frame(1)
    b.block(model.DCT8)
    return b, store


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    generator = numpy.random.default_rng(args.seed)
    builder, store = build(generator)
    args.directory.mkdir(parents=True, exist_ok=True)
    (args.directory / "stimulus.txt").write_text("\n".join(builder.stimulus) + "\nE\n")
    lines = []
    for macro in range(weight_map.MACROS):
        for word in range(weight_map.MACRO_WORDS):
            value = store.read(macro, word)
            if value is not None:
                lines.append("%d %d %010x" % (macro, word, value))
    (args.directory / "weights.txt").write_text("\n".join(lines) + "\n-1 0 0\n")
    (args.directory / "tokens.txt").write_text(
        "".join(("R\n" if pair[0] == "R" else "%s | %s\n" % pair) for pair in builder.tokens)
        + "E\n")
    (args.directory / "errors.txt").write_text("\n".join(builder.errors) + "\nend 0\n")
    pairs = sum(1 for token in builder.tokens if token[0].startswith("0 "))
    print("stimulus %d, weights %d, tokens %d (pairs %d), errors %d"
          % (len(builder.stimulus), len(lines), len(builder.tokens), pairs, len(builder.errors)))


if __name__ == "__main__":
    main()
