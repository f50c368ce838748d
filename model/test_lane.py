# -----------------------------------------------------------------------------
# test_lane.py : lane fixed-point order against the direct IDCT
# -----------------------------------------------------------------------------

import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import yatton_model as model

LENGTHS = (2, 4, 8, 16, 32, 64)


def spec_lane(samples, nseg):
    """The fixed-point schedule written out for one row, independent of
    LaneSchedule."""
    store = [int(value) for value in samples]
    bits = model.log2(nseg)

    def at(position):
        return (position // nseg) * nseg + model.bit_reverse(position % nseg, bits)

    for segment in range(0, len(store), nseg):
        n = nseg
        while n >= 4:
            for base in range(segment, segment + nseg, n):
                odd = base + n // 2
                width = model.log2(n // 2)
                for j in range(n // 2 - 1, 0, -1):
                    target = at(odd + model.bit_reverse(j, width))
                    source = at(odd + model.bit_reverse(j - 1, width))
                    store[target] = model.sat(store[target] + store[source], 24)
            n //= 2

    n = 2
    while n <= nseg:
        constants = [round(2 ** 13 / (2 * math.cos(math.pi * (2 * j + 1) / (2 * n))))
                     for j in range(n // 2)]
        for base in range(0, len(store), n):
            for j in range(n // 2):
                g_index = at(base + model.gray(j))
                h_index = at(base + n // 2 + model.gray(j))
                g = store[g_index]
                t = model.rnd(store[h_index] * constants[j], 13)
                store[g_index] = model.sat(g + t, 24)
                store[h_index] = model.sat(g - t, 24)
        n *= 2
    return [store[at((k // nseg) * nseg + model.gray(k % nseg))] for k in range(len(store))]


def bound(length):
    """Allowed error in LSB of Q8.16 for inputs of up to 2^14 in magnitude."""
    return 2.0 * length


def lane_error(transform, length, nseg, seed=7):
    generator = numpy.random.default_rng(seed)
    samples = generator.integers(-(1 << 14), 1 << 14, (200, length))
    fixed = transform(samples, nseg)
    exact = model.lane_transform_real(samples, nseg)
    return float(numpy.max(numpy.abs(fixed - exact)))


def test_schedule_matches_spec_text():
    generator = numpy.random.default_rng(3)
    for length in LENGTHS:
        for nseg in sorted({4, length} if length >= 4 else {length}):
            for _ in range(20):
                samples = generator.integers(-(1 << 20), 1 << 20, length)
                assert list(model.lane_transform(samples, nseg)) == spec_lane(samples, nseg)


def test_lane_within_tolerance():
    for length in LENGTHS:
        error = lane_error(model.lane_transform, length, length)
        assert error <= bound(length), (length, error)
    assert lane_error(model.lane_transform, 8, 4) <= bound(4)


def test_bad_order_fails_tolerance():
    """Pre-additions in rising j (each reading an already changed element)
    must be caught by the same check."""
    def rising(samples, nseg):
        schedule = model.lane_schedule(samples.shape[1], nseg)
        saved = list(schedule.preadds)
        schedule.preadds = list(reversed(saved))
        try:
            return model.lane_transform(samples, nseg)
        finally:
            schedule.preadds = saved
    assert lane_error(rising, 16, 16) > bound(16)


def test_blocks_within_tolerance():
    generator = numpy.random.default_rng(11)
    for code in sorted(model.STRATEGIES):
        rows, cols = model.block_size(code)
        coefficients = generator.integers(-(1 << 12), 1 << 12, (rows, cols))
        fixed = model.inverse_transform(code, coefficients)
        exact = model.inverse_transform_real(code, coefficients)
        error = float(numpy.max(numpy.abs(fixed - exact)))
        assert error <= 2.0 * rows * cols ** 0.5, (model.strategy_name(code), error)


def test_small_strategies_against_standard():
    results = {(name, variant): worst for name, variant, worst in model.check_small_strategies()}
    for name in ("DCT2X2", "DCT4X4", "DCT4X8", "DCT8X4"):
        assert results[(name, "corrected, natural orientation")] < 1e-9
    assert results[("DCT4X8", "as written, array as stored")] < 1e-9
    assert results[("DCT8X4", "as written, array transposed")] < 1e-9


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("%s passed" % name)
