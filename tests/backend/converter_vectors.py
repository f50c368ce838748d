#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# converter_vectors.py : stimulus and expected pixels for the converter bench
# -----------------------------------------------------------------------------
"""converter_vectors.py OUTPUT_DIR [SEED] [--break-arithmetic]

Writes the jobs, store images and expected pixel words that
converter_bench.sv reads. The expected pixels come from model/yatton_model.py
and are checked against a second, direct reading of section 3.5 of the
specification. --break-arithmetic flips one expected bit, so that a run
shows the bench failing.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import yatton_model as model  # noqa: E402

STRATEGIES = (0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 18, 19, 20)
WORDS = 1024


# -----------------------------------------------------------------------------
# Direct reading of the arithmetic
# -----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return min(max(value, low), high)


def convert_direct(y16, x16, b16, matrix, cbrt_bias, bias):
    gammas = (4 * y16 + x16, 4 * y16 - x16, 4 * b16)
    mixes = []
    for index in range(3):
        c = gammas[index] + cbrt_bias[index]
        q = rnd(c * c, 16)
        mixes.append(rnd(q * c, 16) - bias[index])
    return [clamp(rnd(sum(matrix[3 * k + j] * mixes[j] for j in range(3)), 14), 0, 65535)
            for k in range(3)]


# -----------------------------------------------------------------------------
# Store layouts
# -----------------------------------------------------------------------------

def pixel_locations(code):
    """(row, column) -> (pixel word address 0..511, row part) by enumerating
    the column-pass butterflies of section 4.4."""
    rows, cols = model.block_size(code)
    where = {}
    for strip in range(cols // 4):
        if code == model.DCT2X2:
            for j in range(4):
                address = strip * 4 + j
                for part, row in enumerate((2 * j, 2 * j + 1)):
                    for i in range(4):
                        where[(row, 4 * strip + i)] = (address, part)
            continue
        segment = model.column_segment(code)
        for group in range(rows // segment):
            for j in range(segment // 2):
                address = strip * (rows // 2) + group * (segment // 2) + j
                pair = (group * segment + j, group * segment + segment - 1 - j)
                for part, row in enumerate(pair):
                    for i in range(4):
                        where[(row, 4 * strip + i)] = (address, part)
    assert len(where) == rows * cols
    return where


def blue_location(code, half, row, col):
    """(macro, address, slot) of a B sample, section 4.3."""
    rows, cols = model.block_size(code)
    if code == model.DCT64X64:
        return row % 4, (row // 4) * 16 + col // 4, col % 4
    return 2 * half + row % 2, (row // 2) * (cols // 4) + col // 4, col % 4


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def random_settings(rng, kind):
    if kind == "default":
        return list(model.DEFAULT_MATRIX), list(model.DEFAULT_CBRT_BIAS), list(model.DEFAULT_BIAS)
    if kind == "extreme":
        matrix = [rng.choice((-(1 << 19), (1 << 19) - 1, -1, 1)) for _ in range(9)]
        return matrix, [rng.choice((0, 65535)) for _ in range(3)], [rng.choice((0, 65535)) for _ in range(3)]
    matrix = [rng.randint(-(1 << 19), (1 << 19) - 1) for _ in range(9)]
    return matrix, [rng.randint(0, 65535) for _ in range(3)], [rng.randint(0, 65535) for _ in range(3)]


def rounding_ties(rng, settings, count):
    """Samples whose cube or matrix rounding meets an exact half and whose
    result is not clamped, so that the rounding constants are exercised."""
    found = []
    while len(found) < count:
        y16 = rng.randint(0, 16383)
        x16 = rng.randint(-3000, 3000)
        b16 = rng.randint(0, 32767)
        gammas = (4 * y16 + x16, 4 * y16 - x16, 4 * b16)
        cube_tie = False
        mixes = []
        for index in range(3):
            c = gammas[index] + settings.cbrt_bias[index]
            q = rnd(c * c, 16)
            cube_tie |= (q * c) % 65536 == 32768
            mixes.append(rnd(q * c, 16) - settings.bias[index])
        totals = [sum(settings.matrix[3 * k + j] * mixes[j] for j in range(3)) for k in range(3)]
        matrix_tie = any(total % 16384 == 8192 and 0 < rnd(total, 14) < 65535 for total in totals)
        if cube_tie or matrix_tie:
            found.append((y16, x16, 64 * b16 + rng.randint(-32, 31)))
    return found


def random_samples(rng, style):
    if style == "natural":
        y = rng.randint(0, 14000)
        return y, rng.randint(-2000, 2000), 64 * y + rng.randint(-100000, 100000)
    if style == "extreme":
        return (rng.choice((-32768, 32767, 0)), rng.choice((-32768, 32767, 0)),
                rng.choice((-(1 << 23), (1 << 23) - 1, 2097119, 2097120, -2097184, -2097185, -2097216)))
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767), rng.randint(-(1 << 23), (1 << 23) - 1)


def main():
    output = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 and sys.argv[2].isdigit() else 1
    broken = "--break-arithmetic" in sys.argv
    rng = random.Random(seed)
    output.mkdir(parents=True, exist_ok=True)

    codes = list(STRATEGIES) * 2 + [rng.choice(STRATEGIES) for _ in range(8)]
    rng.shuffle(codes)
    ties = rounding_ties(rng, model.Settings(), 200)
    jobs, pixel_image, blue_image, expected = [], [], [], []
    checked = 0
    for number, code in enumerate(codes):
        rows, cols = model.block_size(code)
        bypass = rng.random() < 0.25
        copy = rng.randint(0, 1)
        pixel_half = rng.randint(0, 1)
        blue_half = rng.randint(0, 1)
        style = rng.choice(("natural", "random", "extreme", "ties"))
        if style == "ties":
            bypass = False
            matrix, cbrt_bias, bias = random_settings(rng, "default")
        else:
            matrix, cbrt_bias, bias = random_settings(rng, rng.choice(("default", "random", "extreme")))
        settings = model.Settings(matrix, cbrt_bias, bias)

        pixels = [[rng.getrandbits(128) for _ in range(256)] for _ in range(4)]
        blue = [[rng.getrandbits(96) for _ in range(256)] for _ in range(4)]
        where = pixel_locations(code)
        words = []
        for order, (r, c) in enumerate(model.pixel_order(rows, cols)):
            if style == "ties":
                y16, x16, b24 = ties[(order * 7 + number) % len(ties)]
            else:
                y16, x16, b24 = random_samples(rng, style)
            address, part = where[(r, c)]
            half = address >> 8 if code == model.DCT64X64 else pixel_half
            shift = 64 * part + 16 * (c % 4)
            for macro, value in ((2 * half, y16), (2 * half + 1, x16)):
                word = pixels[macro][address % 256] & ~(0xFFFF << shift)
                pixels[macro][address % 256] = word | ((value & 0xFFFF) << shift)
            macro, blue_address, slot = blue_location(code, blue_half, r, c)
            word = blue[macro][blue_address] & ~(0xFFFFFF << (24 * slot))
            blue[macro][blue_address] = word | ((b24 & 0xFFFFFF) << (24 * slot))

            b16 = model.pixel_formats(0, 0, b24)[2]
            if bypass:
                values = [y16, x16, b16]
            else:
                values = model.convert(y16, x16, b16, settings)
                assert values == convert_direct(y16, x16, b16, matrix, cbrt_bias, bias)
                checked += 1
            words.append(model.pixel_word(values, order == rows * cols - 1))
        if broken and number == 1:
            words[5] ^= 1 << 17

        jobs.append(code | (int(bypass) << 5) | (copy << 6) | (pixel_half << 7) | (blue_half << 8))
        settings_words = [value & 0xFFFFF for value in matrix] + cbrt_bias + bias
        jobs.extend(settings_words)
        for macro in range(4):
            pixel_image.extend(pixels[macro])
            blue_image.extend(blue[macro])
        expected.extend(words)

    def write(name, values, digits):
        with open(output / name, "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("jobs.hex", jobs, 8)
    write("pixel.hex", pixel_image, 32)
    write("blue.hex", blue_image, 24)
    write("expected.hex", expected, 13)
    with open(output / "counts.txt", "w") as handle:
        handle.write(f"{len(codes)} {len(expected)}\n")
    print(f"{len(codes)} jobs, {len(expected)} pixels, {checked} converted pixels checked against "
          f"the direct reading, seed {seed}")


if __name__ == "__main__":
    main()
