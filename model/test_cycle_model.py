# -----------------------------------------------------------------------------
# test_cycle_model.py : issue timing and deadlock detection
# -----------------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cycle_model
import yatton_model as model

SHORT_MIX = [model.DCT8, model.DCT16X16, model.DCT2X2, model.DCT8X16, model.DCT4X4,
             model.DCT32X8, model.DCT8X4, model.DCT64X64, model.DCT8, model.DCT4X8]


def test_transform_cycles():
    # (N/2)·log2(N) issue cycles plus 3 pending cycles at N = 8 and none above
    assert [cycle_model.transform_cycles(n) for n in (8, 16, 32, 64)] == [15, 32, 80, 192]


def test_short_mix_every_lanes():
    for lanes in range(2, 9):
        result = cycle_model.simulate(SHORT_MIX, lanes)
        assert not result.deadlock, lanes
        assert result.pixels == sum(model.block_size(c)[0] * model.block_size(c)[1]
                                    for c in SHORT_MIX)
        assert 1.5 <= result.cycles_per_pixel < 20.0


def test_deadlock_is_reported():
    """With halves that are never given back the second channel cannot
    start, and the run must end as a deadlock."""
    simulator = cycle_model.Simulator([model.DCT8, model.DCT8], 4)

    def keep_halves(channel):
        if channel in simulator.channels:
            simulator.channels.remove(channel)

    simulator.release_halves = keep_halves
    assert simulator.run().deadlock


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("%s passed" % name)
