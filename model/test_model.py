#!/usr/bin/env python3
import unittest

from attn_model import (Block, Tile, join_scores, join_values, quotient, reciprocal,
                        run, tile_row, to_signed, weight)


def lanes(*values):
    return list(values) + [0] * (16 - len(values))


class Weight(unittest.TestCase):
    def test_interpolation(self):
        # f = 0x0b: segment 1, offset 3, 4186 + ((4277 - 4186) * 3 >> 3)
        self.assertEqual(weight(0x0B, 0), 4220)
        self.assertEqual(weight(0x0B, 2), 1055)
        self.assertEqual(weight(0x00, 0), 4096)
        self.assertEqual(weight(0xFF, 0), 8170)

    def test_cutoff(self):
        self.assertEqual(weight(0xFF, 12), 1)
        self.assertEqual(weight(0x00, 12), 1)
        self.assertEqual(weight(0xFF, 13), 0)
        self.assertEqual(weight(0xFF, 255), 0)


class Accumulate(unittest.TestCase):
    def test_first_key(self):
        tile = tile_row([0x0000], [lanes(3, -3, 0, 127, -128)])
        self.assertEqual(tile.acc[:5], [12288, -12288, 0, 520192, -524288])
        self.assertEqual(tile.total, 4096)
        self.assertEqual(tile.normalize()[:5], [0x4040, 0xC040, 0x0000, 0x42FE, 0xC300])

    def test_first_key_clears(self):
        tile = Tile()
        tile.key(0x0700, lanes(100), True)
        state = tile.key(-0x0500, lanes(2), True)
        self.assertEqual((state["max"], state["d"], state["w"], state["p"]), (-5, 0, 0, 4096))
        self.assertEqual(tile.acc[0], 8192)
        self.assertEqual(tile.total, 4096)

    def test_rise_by_one(self):
        tile = Tile()
        tile.key(0x0000, lanes(5), True)
        state = tile.key(0x0100, lanes(1), False)
        self.assertEqual((state["d"], state["dc"], state["w"], state["p"]), (1, 1, 0, 4096))
        self.assertEqual(tile.acc[0], 10240 + 4096)
        self.assertEqual(tile.total, 2048 + 4096)

        # 14336 / 6144 = 2.333, mantissa 0x95 with the guard bit clear
        self.assertEqual(tile.normalize()[0], 0x4015)

        state = tile.key(0x0000, lanes(2), False)
        self.assertEqual((state["d"], state["w"], state["p"]), (0, 1, 2048))
        self.assertEqual(tile.acc[0], 14336 + 4096)
        self.assertEqual(tile.total, 8192)

    def test_clamp(self):
        tile = Tile(32)
        tile.key(-25600, lanes(-1), True)
        state = tile.key(25600, lanes(5), False)
        self.assertEqual((state["d"], state["dc"]), (200, 31))

        # -4096 >>> 31 leaves -1, l >> 31 leaves 0
        self.assertEqual(tile.acc[0], 20479)
        self.assertEqual(tile.total, 4096)
        self.assertEqual(tile.normalize()[0], 0x40A0)

        narrow = Tile(28)
        narrow.key(-25600, lanes(-1), True)
        self.assertEqual(narrow.key(25600, lanes(5), False)["dc"], 27)
        wide = Tile(32)
        wide.key(-30 * 256, lanes(-1), True)
        self.assertEqual(wide.key(0, lanes(5), False)["dc"], 30)

    def test_negative_truncates_down(self):
        tile = Tile()
        tile.key(0x0000, lanes(-1), True)
        tile.key(13 * 256, lanes(0), False)
        self.assertEqual(tile.acc[0], -1)
        self.assertEqual(tile.total, 4096)

        # -1 / 4096: P = 65532 rounds up into the next binade
        self.assertEqual(tile.normalize()[0], 0xB980)

    def test_wrap(self):
        tile = tile_row([0x00FF] * 130, [lanes(127)] * 130, 28)
        self.assertEqual(tile.acc[0], 130 * 8170 * 127 - (1 << 28))
        self.assertEqual(tile.total, 130 * 8170 - (1 << 20))
        self.assertTrue(tile.wrapped)
        self.assertFalse(tile_row([0x00FF] * 128, [lanes(127)] * 128, 28).wrapped)


class Normalize(unittest.TestCase):
    def test_reciprocal(self):
        # l = 4096: mn = 0x8000, seed 508, tt = 16646144, ee = 16908288, r = 65532
        self.assertEqual(reciprocal(4096, 32), (65532, 12))
        self.assertEqual(reciprocal(4096, 28), (65532, 12))
        self.assertEqual(reciprocal(1 << 23, 32), (65532, 23))
        self.assertEqual(reciprocal(1, 36), (65532, 0))

        # l = 6144: mn = 0xc000, index 32, seed 340, y1 = 5726535680
        self.assertEqual(reciprocal(6144, 32), (43690, 12))

        # l = 34600: index 3, seed 485, y1 = 8135114520, 232 short of the next multiple of 2^17
        self.assertEqual(reciprocal(34600, 32), (62065, 15))

        # l = 2^24 - 1: mn = 0xffff, seed 257, y1 = 4294967809
        self.assertEqual(reciprocal((1 << 24) - 1, 32), (32768, 23))

        # l = 0: 508 * 2^25 >> 17 = 0x1fc00 is cut to 16 bits
        self.assertEqual(reciprocal(0, 32), (0xFC00, 0))

    def test_round_to_even(self):
        # 128.5 and 129.5, exact ties
        self.assertEqual(quotient(257, 32768, 0), 0x4300)
        self.assertEqual(quotient(259, 32768, 0), 0x4302)
        self.assertEqual(quotient(-259, 32768, 0), 0xC302)

        # 257.5 above the tie, 255.5 a tie that carries into the exponent
        self.assertEqual(quotient(515, 32768, 0), 0x4381)
        self.assertEqual(quotient(511, 32768, 0), 0x4380)

    def test_most_negative(self):
        self.assertEqual(quotient(-(1 << 31), 65532, 23), 0xC380)
        self.assertEqual(quotient(0, 65532, 23), 0x0000)
        self.assertEqual(to_signed(1 << 31, 32), -(1 << 31))


class Mapping(unittest.TestCase):
    def test_beat_layout(self):
        # row r: key 1 is 2^r above key 0 and carries zeros, so the result is v / (1 + 2^r)
        values = [column - 32 for column in range(64)]
        beats = [
            (False, join_scores([0, 0, 0, 0]), join_values(values)),
            (True, join_scores([0x0000, 0x0100, 0x0200, 0x0300]), join_values([0] * 64)),
        ]
        results = run(beats)
        self.assertEqual(len(results), 16)

        def field(beat, row, group):
            return (results[beat] >> (16 * (4 * row + group))) & 0xFFFF

        self.assertEqual(field(8, 0, 2), 0x4080)
        self.assertEqual(field(3, 1, 2), 0x3F80)
        self.assertEqual(field(5, 2, 2), 0x3F80)
        self.assertEqual(field(2, 3, 3), 0x4000)
        self.assertEqual(field(0, 0, 0), 0xC180)

    def test_row_end_starts_next_group(self):
        block = Block()
        self.assertIsNone(block.beat(join_scores([0x0700] * 4), False, join_values([9] * 64)))
        block.beat(join_scores([0] * 4), True, join_values([1] * 64))
        results = block.beat(join_scores([0] * 4), True, join_values([-3] * 64))
        self.assertEqual(results[0] & 0xFFFF, 0xC040)
        self.assertEqual(results[15] >> 240, 0xC040)


if __name__ == "__main__":
    unittest.main()
