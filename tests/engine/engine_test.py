#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# engine_test.py : transform engine bench against the bit-exact model
# -----------------------------------------------------------------------------
"""Runs tests/engine/engine_bench.sv (input writer, scheduler, lanes and
transpose store) on streams of varblocks and compares every pixel word and
every B word with model/yatton_model.py. Case files go to build/engine/engine.

  python3 tests/engine/engine_test.py [--seed S] [--blocks N] [--aborts]
                                      [--mix] [--converter-gap G] [--converter-tail T]
                                      [--source-gap G]
"""

import argparse
import pathlib
import random
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "engine"))

import yatton_model as model  # noqa: E402
import unit_test  # noqa: E402

BUILD = ROOT / "build" / "engine" / "engine"
SOURCES = [
    "rtl/yatton_idct_pkg.sv",
    "rtl/butterfly_constants_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_copy.sv",
    "rtl/sram_256x128.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/fakeram_256x128.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/butterfly_lane.sv",
    "rtl/butterfly_unit.sv",
    "rtl/input_writer.sv",
    "rtl/transpose_store.sv",
    "rtl/block_scheduler.sv",
    "tests/engine/engine_bench.sv",
]

TOKEN_PAIR, TOKEN_BLOCK, TOKEN_ABORT = 0, 1, 2
WAIT_ABORT, BLOCK_COUNT = 8, 9
TRACE = False
RTL_DIRECTORY = None
CHANNELS = (model.CHANNEL_Y, model.CHANNEL_X, model.CHANNEL_B)

# shares of the workload mix of spec section 6, by pixels
MIX = [
    ((model.DCT2X2, model.DCT4X4, model.DCT4X8, model.DCT8X4), 0.05),
    ((model.DCT8,), 0.30),
    ((model.DCT8X16, model.DCT16X8), 0.15),
    ((model.DCT16X16,), 0.20),
    ((model.DCT8X32, model.DCT32X8, model.DCT16X32, model.DCT32X16), 0.10),
    ((model.DCT32X32,), 0.10),
    ((model.DCT32X64, model.DCT64X32), 0.05),
    ((model.DCT64X64,), 0.05),
]


def block_word(code, tag):
    return (code << 57) | (tag << 2)


def pair_word(channel, row, col, first, second):
    return ((channel << 62) | (row << 56) | (col << 50) | ((second & 0xFFFFFF) << 24)
            | (first & 0xFFFFFF))


def random_channel(rng, rows, cols):
    scale = rng.choice([1 << 10, 1 << 14, 1 << 18, 1 << 23])
    return numpy.array([[rng.randrange(-scale, scale) for _ in range(cols)] for _ in range(rows)],
                       dtype=numpy.int64)


def mix_blocks(rng, count):
    codes = []
    weights = []
    for group, share in MIX:
        for code in group:
            rows, cols = model.block_size(code)
            codes.append(code)
            weights.append(share / len(group) / (rows * cols))
    return rng.choices(codes, weights=weights, k=count)


def transform_cycles(length, segment, haar):
    if haar:
        return 4
    levels = segment.bit_length() - 1
    pending = 3 if segment == 8 else 1 if segment == 4 else 0
    return (length // 2) * levels + pending * (length // segment)


def ideal_cycles(code):
    rows, cols = model.block_size(code)
    if code == model.DCT2X2:
        return 3 * 2 * (1 + 1 + 2) * 4
    row = transform_cycles(cols, model.row_segment(code), False)
    column = transform_cycles(rows, model.column_segment(code), False)
    return 3 * ((rows // 4) * row + (cols // 4) * column)


def source_path(source):
    """Sources under rtl/ come from RTL_DIRECTORY, to check the bench on a
    modified copy."""
    if RTL_DIRECTORY and source.startswith("rtl/"):
        return str(pathlib.Path(RTL_DIRECTORY) / pathlib.Path(source).name)
    return str(ROOT / source)


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--assert",
               "--top-module", "engine_bench", "-Mdir", str(BUILD / "obj"), "-o", "engine_bench"]
    command += [source_path(source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj" / "engine_bench"


def make_stream(rng, codes, abort_rate):
    tokens = []
    expected = {}
    aborted = 0
    for tag, code in enumerate(codes, start=1):
        rows, cols = model.block_size(code)
        channels = {channel: random_channel(rng, rows, cols) for channel in CHANNELS}
        pairs = []
        for channel in CHANNELS:
            for r in range(rows):
                for c in range(0, cols, 2):
                    pairs.append(pair_word(channel, r, c, int(channels[channel][r, c]),
                                           int(channels[channel][r, c + 1])))
        tokens.append((TOKEN_BLOCK, block_word(code, tag)))
        if rng.random() < abort_rate:
            cut = rng.randrange(len(pairs))
            tokens += [(TOKEN_PAIR, word) for word in pairs[:cut]]
            tokens.append((TOKEN_ABORT, 0))
            tokens.append((WAIT_ABORT, 0))
            aborted += 1
            continue
        tokens += [(TOKEN_PAIR, word) for word in pairs]
        expected[tag] = (code, {channel: model.inverse_transform(code, channels[channel])
                                for channel in CHANNELS})
    return [(BLOCK_COUNT, len(expected))] + tokens, expected, aborted


def check(path, expected):
    got_b = {}
    got_pixels = {}
    for line in open(path / "engine.out"):
        fields = line.split()
        tag = int(fields[1])
        if fields[0] == "B":
            got_b.setdefault(tag, {})[(int(fields[2]), int(fields[3]))] = int(fields[4], 16)
        else:
            got_pixels.setdefault(tag, {})[(int(fields[2]), int(fields[3]))] = int(fields[4], 16)
    errors = []
    for tag in got_b:
        if tag not in expected:
            errors.append("block %d delivered but not expected" % tag)
    for tag, (code, results) in expected.items():
        rows, cols = model.block_size(code)
        wide = code == model.DCT64X64
        name = "block %d %s" % (tag, model.strategy_name(code))
        words = got_b.get(tag, {})
        for row in range(rows):
            for strip in range(cols // 4):
                if (row, strip) not in words:
                    errors.append("%s: B row %d strip %d not read" % (name, row, strip))
                    continue
                for i in range(4):
                    value = (words[(row, strip)] >> (24 * i)) & 0xFFFFFF
                    want = int(results[model.CHANNEL_B][row, 4 * strip + i]) & 0xFFFFFF
                    if value != want:
                        errors.append("%s: B (%d, %d) got %06x expected %06x"
                                      % (name, row, 4 * strip + i, value, want))
        pixels = got_pixels.get(tag, {})
        normal = {}
        for (macro, address), data in pixels.items():
            normal[(macro % 2, address + (256 * (macro // 2) if wide else 0))] = data
        for channel in (model.CHANNEL_Y, model.CHANNEL_X):
            want = unit_test.pixel_words(results[channel], code, channel, 0, wide)
            for (macro, address), data in want.items():
                key = (macro % 2, address + (256 * (macro // 2) if wide else 0))
                if normal.get(key) != data:
                    errors.append("%s: %s word %d got %s expected %032x"
                                  % (name, model.CHANNEL_NAMES[channel], key[1],
                                     "%032x" % normal[key] if key in normal else "none", data))
    return errors


def run(binary, name, tokens, expected, converter_gap, source_gap, converter_tail=4):
    path = BUILD / name
    path.mkdir(parents=True, exist_ok=True)
    with open(path / "tokens.txt", "w") as handle:
        for command, payload in tokens:
            handle.write("%d %x\n" % (command, payload))
    result = subprocess.run([str(binary), "+case=%s" % path, "+converter_gap=%d" % converter_gap,
                             "+converter_tail=%d" % converter_tail,
                             "+source_gap=%d" % source_gap] + (["+trace", "+dump"] if TRACE else []),
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "cycles" not in result.stdout:
        return ["simulation failed: " + output[-600:]], None
    cycles = int(result.stdout.split("cycles")[1].split()[0])
    print(" ".join(line for line in result.stdout.splitlines() if line.startswith(("issue", "idle"))))
    errors = check(path, expected)
    if "not idle" in output:
        errors.append("engine not idle at the end")
    return errors, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=0, help="random mix blocks instead of one per strategy")
    parser.add_argument("--aborts", type=float, default=0.0, help="abort probability per block")
    parser.add_argument("--converter-gap", type=int, default=3)
    parser.add_argument("--converter-tail", type=int, default=4,
                        help="cycles from the last B read to the block's completion")
    parser.add_argument("--source-gap", type=int, default=0)
    parser.add_argument("--strategy", type=int, default=None, help="stream of one strategy code")
    parser.add_argument("--workload", action="store_true", help="the block sequence of the cycle model's mix")
    parser.add_argument("--name", default="case")
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--rtl", default=None, help="directory of the RTL sources (default rtl/)")
    parser.add_argument("--build", default=None, help="build directory (default build/engine/...)")
    arguments = parser.parse_args()
    global RTL_DIRECTORY, BUILD
    RTL_DIRECTORY = arguments.rtl
    if arguments.build:
        BUILD = pathlib.Path(arguments.build)
    global TRACE
    TRACE = arguments.trace
    rng = random.Random(arguments.seed)
    binary = build()
    if arguments.workload:
        import cycle_model
        codes = cycle_model.mix_run()
    elif arguments.strategy is not None:
        codes = [arguments.strategy] * max(arguments.blocks, 1)
    elif arguments.blocks:
        codes = mix_blocks(rng, arguments.blocks)
    else:
        codes = sorted(model.STRATEGIES)
        rng.shuffle(codes)
    tokens, expected, aborted = make_stream(rng, codes, arguments.aborts)
    errors, cycles = run(binary, arguments.name, tokens, expected, arguments.converter_gap,
                         arguments.source_gap, arguments.converter_tail)
    pixels = sum(model.block_size(code)[0] * model.block_size(code)[1] for code, _ in expected.values())
    print("ideal lane-group cycles %d" % sum(ideal_cycles(code) for code, _ in expected.values()))
    for error in errors[:20]:
        print(error)
    print("%d blocks (%d aborted), %d pixels, %s cycles, %s cycles per pixel, %d errors"
          % (len(codes), aborted, pixels, cycles, "%.3f" % (cycles / pixels) if cycles else "-",
             len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
