#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_test.py : butterfly unit bench against the bit-exact model
# -----------------------------------------------------------------------------
"""Runs tests/engine/unit_bench.sv on random channels of every strategy and
compares the pixel words and the transpose store contents with
model/yatton_model.py. Case files and the simulator go to build/engine/unit.

  python3 tests/engine/unit_test.py [--seed S] [--cases N] [--grant P]
"""

import argparse
import pathlib
import random
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import yatton_model as model  # noqa: E402

BUILD = ROOT / "build" / "engine" / "unit"
SOURCES = [
    "rtl/yatton_idct_pkg.sv",
    "rtl/butterfly_constants_pkg.sv",
    "rtl/engine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_copy.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/butterfly_lane.sv",
    "rtl/butterfly_unit.sv",
    "tests/engine/unit_bench.sv",
]

SAMPLE_MASK = (1 << 24) - 1
RTL_DIRECTORY = None


def log2(value):
    return value.bit_length() - 1


# -----------------------------------------------------------------------------
# Layout of spec 4.3 and 4.4
# -----------------------------------------------------------------------------

def sample_location(half, wide, cols, r, c):
    if wide:
        return r % 4, (r // 4) * 16 + c // 4, c % 4
    return 2 * half + r % 2, (r // 2) * (cols // 4) + c // 4, c % 4


def pixel_words(results, code, channel, half, wide):
    rows, cols = results.shape
    nseg = model.column_segment(code)
    words = {}
    for strip in range(cols // 4):
        pairs = []
        if code == model.DCT2X2:
            pairs = [(2 * j, 2 * j + 1, strip * 4 + j) for j in range(4)]
        else:
            for segment in range(rows // nseg):
                for j in range(nseg // 2):
                    pairs.append((segment * nseg + j, segment * nseg + nseg - 1 - j,
                                  strip * (rows // 2) + segment * (nseg // 2) + j))
        for row_a, row_b, address in pairs:
            data = 0
            for index, row in enumerate((row_a, row_b)):
                for i in range(4):
                    value = int(results[row, 4 * strip + i])
                    if channel == model.CHANNEL_X:
                        pixel = model.pixel_formats(0, value, 0)[1]
                    else:
                        pixel = model.pixel_formats(value, 0, 0)[0]
                    data |= (pixel & 0xFFFF) << (64 * index + 16 * i)
            pixel_half = half
            if wide:
                pixel_half, address = address // 256, address % 256
            words[(2 * pixel_half + (1 if channel == model.CHANNEL_X else 0), address)] = data
    return words


# -----------------------------------------------------------------------------
# Groups, as the scheduler hands them
# -----------------------------------------------------------------------------

def pack_group(slot, wide, channel, column, final, length, segment, haar, cols, rows, index, pixel_half):
    fields = [(slot, 1), (wide, 1), (channel, 2), (column, 1), (final, 1), (log2(length), 3),
              (log2(segment), 3), (haar, 2), (log2(cols), 3), (log2(rows), 3), (index, 4),
              (pixel_half, 1)]
    value = 0
    for field, width in fields:
        value = (value << width) | field
    return value


def channel_groups(code, channel, slot, pixel_half):
    rows, cols = model.block_size(code)
    wide = int(code == model.DCT64X64)
    common = dict(slot=slot, wide=wide, channel=channel, cols=cols, rows=rows, pixel_half=pixel_half)
    phases = []
    if code == model.DCT2X2:
        for haar in (1, 2, 3):
            count = 2 if haar == 3 else 1
            phases.append([pack_group(column=0, final=0, length=8, segment=2, haar=haar, index=g, **common)
                           for g in range(count)])
            phases.append([pack_group(column=1, final=int(haar == 3), length=8, segment=2, haar=haar,
                                      index=g, **common) for g in range(count)])
    else:
        phases.append([pack_group(column=0, final=0, length=cols, segment=model.row_segment(code), haar=0,
                                  index=g, **common) for g in range(rows // 4)])
        phases.append([pack_group(column=1, final=1, length=rows, segment=model.column_segment(code), haar=0,
                                  index=s, **common) for s in range(cols // 4)])
    return phases


# -----------------------------------------------------------------------------
# Expected store contents
# -----------------------------------------------------------------------------

def phase_results(code, array):
    """Array after each write-back, and the final column results."""
    if code == model.DCT2X2:
        states = []
        for size in (2, 4, 8):
            array = model.haar_pass(array, size)
            states.append(array)
            array = model.haar_pass(array.T, size).T
            states.append(array)
        return states
    rows = model.lane_transform(array, model.row_segment(code))
    final = model.lane_transform(rows.T, model.column_segment(code)).T
    return [rows, final]


def random_array(rng, rows, cols):
    scale = rng.choice([1 << 12, 1 << 16, 1 << 20, 1 << 23])
    values = numpy.array([[rng.randrange(-scale, scale) for _ in range(cols)] for _ in range(rows)],
                         dtype=numpy.int64)
    return numpy.clip(values, -(1 << 23), (1 << 23) - 1)


def write_memory(path, memory):
    for bank in range(4):
        with open(path / ("bank%d.hex" % bank), "w") as handle:
            for word in memory[bank]:
                handle.write("%024x\n" % word)


def read_memory(path):
    memory = []
    for bank in range(4):
        lines = [line.strip() for line in open(path / ("bank%d.out" % bank)) if line.strip()
                 and not line.startswith("//")]
        memory.append([int(line, 16) for line in lines])
    return memory


def place(memory, array, half, wide):
    rows, cols = array.shape
    for r in range(rows):
        for c in range(cols):
            bank, address, slot = sample_location(half, wide, cols, r, c)
            word = memory[bank][address] & ~(SAMPLE_MASK << (24 * slot))
            memory[bank][address] = word | ((int(array[r, c]) & SAMPLE_MASK) << (24 * slot))


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def source_path(source):
    """Sources under rtl/ come from RTL_DIRECTORY, to check the bench on a
    modified copy."""
    if RTL_DIRECTORY and source.startswith("rtl/"):
        return str(pathlib.Path(RTL_DIRECTORY) / pathlib.Path(source).name)
    return str(ROOT / source)


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--assert",
               "--top-module", "unit_bench", "-Mdir", str(BUILD / "obj"), "-o", "unit_bench"]
    command += [source_path(source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return BUILD / "obj" / "unit_bench"


def run_case(binary, rng, number, code, channel, grant):
    rows, cols = model.block_size(code)
    wide = code == model.DCT64X64
    half = 0 if wide else rng.randrange(2)
    pixel_half = 0 if wide else rng.randrange(2)
    array = random_array(rng, rows, cols)
    path = BUILD / ("case%03d" % number)
    path.mkdir(parents=True, exist_ok=True)

    memory = [[rng.getrandbits(96) for _ in range(256)] for _ in range(4)]
    place(memory, array, half, wide)
    write_memory(path, memory)

    with open(path / "groups.txt", "w") as handle:
        for phase in channel_groups(code, channel, half, pixel_half):
            for index, value in enumerate(phase):
                handle.write("%d %x\n" % (int(index == 0), value))

    result = subprocess.run([str(binary), "+case=%s" % path, "+grant=%d" % grant],
                            capture_output=True, text=True)
    if result.returncode != 0 or "cycles" not in result.stdout:
        return False, "simulation failed: " + (result.stdout + result.stderr)[-400:]
    cycles = int(result.stdout.split("cycles")[1].split()[0])

    states = phase_results(code, array)
    expected = [list(bank) for bank in memory]
    final_pixels = channel != model.CHANNEL_B
    for index, state in enumerate(states):
        if index == len(states) - 1 and final_pixels:
            break
        place(expected, state, half, wide)
    got = read_memory(path)
    errors = []
    for bank in range(4):
        for address in range(256):
            if got[bank][address] != expected[bank][address]:
                errors.append("bank %d address %d: got %024x expected %024x"
                              % (bank, address, got[bank][address], expected[bank][address]))

    pixels = {}
    for line in open(path / "pixels.out"):
        macro, address, data = line.split()
        key = (int(macro), int(address))
        if key in pixels:
            errors.append("pixel word %s written twice" % (key,))
        pixels[key] = int(data, 16)
    if final_pixels:
        want = pixel_words(states[-1], code, channel, pixel_half, wide)
        for key, data in want.items():
            if pixels.get(key) != data:
                errors.append("pixel %s: got %s expected %032x" % (key, "%032x" % pixels[key]
                                                                   if key in pixels else "none", data))
        for key in pixels:
            if key not in want:
                errors.append("pixel %s unexpected" % (key,))
    elif pixels:
        errors.append("pixel writes for a B channel")
    return not errors, "%d cycles" % cycles if not errors else "; ".join(errors[:4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=3, help="cases per strategy")
    parser.add_argument("--grant", type=int, default=70, help="load grant percentage")
    parser.add_argument("--rtl", default=None, help="directory of the RTL sources (default rtl/)")
    parser.add_argument("--build", default=None, help="build directory (default build/engine/...)")
    arguments = parser.parse_args()
    global RTL_DIRECTORY, BUILD
    RTL_DIRECTORY = arguments.rtl
    if arguments.build:
        BUILD = pathlib.Path(arguments.build)
    rng = random.Random(arguments.seed)
    binary = build()
    failures = 0
    number = 0
    for code in sorted(model.STRATEGIES):
        for repeat in range(arguments.cases):
            channel = (model.CHANNEL_Y, model.CHANNEL_X, model.CHANNEL_B)[repeat % 3]
            grant = 100 if repeat == 0 else arguments.grant
            passed, message = run_case(binary, rng, number, code, channel, grant)
            print("%-4s %-9s %s grant %3d%%  %s" % ("ok" if passed else "FAIL", model.strategy_name(code),
                                                    model.CHANNEL_NAMES[channel], grant, message))
            failures += 0 if passed else 1
            number += 1
    print("%d of %d cases failed" % (failures, number))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
