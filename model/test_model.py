# -----------------------------------------------------------------------------
# test_model.py : dequantizer, converter, order and registers
# -----------------------------------------------------------------------------

import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import yatton_model as model


def test_operators():
    assert model.rnd(3, 1) == 2 and model.rnd(-3, 1) == -1 and model.rnd(-5, 2) == -1
    assert model.sat(1 << 23, 24) == (1 << 23) - 1 and model.sat(-(1 << 24), 24) == -(1 << 23)


def test_bias_adjust():
    assert model.bias_adjust(0, 1) == 0
    assert model.bias_adjust(1, 0) == 242 and model.bias_adjust(-1, 1) == -238
    assert model.bias_adjust(1, 2) == 243
    assert model.bias_adjust(2, 1) == 512 - 19
    assert model.bias_adjust(-3, 1) == -768 + 12
    assert model.bias_adjust(74, 1) == 74 * 256 - 1
    assert model.bias_adjust(75, 1) == 75 * 256


def test_dequantize_saturates():
    assert model.dequantize(32767, (1 << 19) - 1, 0xFFFF, 1) == (1 << 23) - 1
    assert model.dequantize(-32768, (1 << 19) - 1, 0xFFFF, 1) == -(1 << 23)


def test_converter_gray():
    # Y = 0.5, X = 0, B = 0.5 gives a neutral grey
    red, green, blue = model.convert(8192, 0, 8192, model.Settings())
    assert abs(red - green) < 40 and abs(green - blue) < 40 and 17000 < green < 19500
    assert model.convert(-32768, 0, -32768, model.Settings()) == [0, 0, 0]


def test_pixel_order():
    order = model.pixel_order(8, 16)
    assert order[:5] == [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0)]
    assert order[32] == (0, 4) and order[-1] == (7, 15)


def test_registers():
    tile = model.Tile(reference=False)
    assert tile.read(model.REGISTER_ID) == (0x59494354, False)
    assert tile.read(model.REGISTER_STATUS) == (1, False)
    assert tile.read(model.REGISTER_MATRIX + 4) == (-161660 & 0xFFFFF, False)
    assert tile.write(model.REGISTER_STATUS, 0) is True
    assert tile.read(0x020)[1] is True
    tile.write(model.REGISTER_CONTROL, 1)
    tile.write(model.REGISTER_CONTROL, 0)
    assert tile.read(model.REGISTER_CONTROL) == (1, False)
    tile.write(model.REGISTER_WEIGHT_ADDR, (6 << 11) | 2047)
    tile.write(model.REGISTER_WEIGHT_DATA1, 5)
    assert tile.read(model.REGISTER_WEIGHT_ADDR) == (0, False)
    tile.write(model.REGISTER_WEIGHT_ADDR, 7 << 11)
    assert tile.write(model.REGISTER_WEIGHT_DATA1, 5) is True
    assert tile.read(model.REGISTER_WEIGHT_ADDR) == (7 << 11, False)


def test_commit_and_copies():
    tile = model.Tile(reference=False)
    tile.beat(model.frame_header_beat(0))
    assert tile.frame.copy == 0
    tile.write(model.REGISTER_MATRIX, 1000)
    tile.write(model.REGISTER_CONTROL, 1)
    tile.write(model.REGISTER_MATRIX, 2000)
    tile.beat(model.frame_header_beat(1))
    assert tile.frame.copy == 1 and tile.frame.settings.matrix[0] == 2000
    assert tile.read(model.REGISTER_CONTROL) == (0, False)
    assert tile.read(model.REGISTER_STATUS) == (1 | 2 | 4, False)
    tile.beat(model.frame_header_beat(0))
    assert tile.frame.copy == 1


def loaded_tile():
    tile = model.Tile(reference=False)
    for table in range(33):
        rows, cols = model.weight_map.table_size(table)
        tile.weights.load_table(table, [[4096] * cols for _ in range(rows)])
    return tile


def dct8_block(tag):
    values = [numpy.zeros((8, 8), dtype=numpy.int64) for _ in range(3)]
    values[model.CHANNEL_Y][0, 0] = 2048
    values[model.CHANNEL_Y][0, 1] = 3
    return model.Varblock(model.DCT8, 4096, 0, 1024, tag, values)


def test_errors():
    tile = loaded_tile()
    tile.beat(model.frame_header_beat(0))
    beats = model.varblock_beats(dct8_block(5))
    for beat in beats[:10]:
        tile.beat(beat)
    for beat in model.varblock_beats(dct8_block(6)):
        tile.beat(beat)
    assert tile.error == model.ERROR_ABORT and tile.error_tag == 5
    assert [d.tag for d in tile.delivered] == [6]
    assert tile.delivered[0].pixels[-1] >> 48 == 1

    tile.beat(model.varblock_header_beat(model.IDENTITY, 0, 0, 0, 9))
    tile.beat(model.coefficient_beat(1, 1))
    assert tile.error == model.ERROR_ABORT | model.ERROR_STRATEGY and tile.error_tag == 9
    tile.write(model.REGISTER_ERROR, 0x1F)
    tile.beat(0x5000000000000000)
    assert tile.error == model.ERROR_BEAT and tile.error_tag == 9

    # parity: the word of row 0, columns 0 and 1 of the DCT8 Y table
    macro, word, _ = tile.weights.location(model.weight_table(model.DCT8, 1), 0, 0)
    tile.weights.write(macro, word, 4096, 4096, invert_parity=True)
    tile.write(model.REGISTER_ERROR, 0x1F)
    for beat in model.varblock_beats(dct8_block(12)):
        tile.beat(beat)
    assert tile.error == model.ERROR_PARITY and tile.error_tag == 12
    assert len(tile.delivered) == 2


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("%s passed" % name)
