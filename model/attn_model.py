#!/usr/bin/env python3
"""Bit-exact reference model of the softmax-and-value block; prints the result beats in hex."""

import argparse
import random
import sys

from gen_tables import interp_points, recip_seeds

DEFAULT_WIDTH = 36
MIN_WIDTH = 28
MAX_WIDTH = 36
LANES = 16
ROWS = 4
COLUMN_GROUPS = 4
COLUMNS = LANES * COLUMN_GROUPS
WEIGHT_CUTOFF = 13
RECIP_WIDTH = 16

INTERP = interp_points()
RECIP = recip_seeds()

SCORE_MASK = (1 << 64) - 1
VALUE_MASK = (1 << 512) - 1
ROW_END_SHIFT = 576
MARK_SHIFT = 577
SCORE_SHIFT = 512
INPUT_DIGITS = 145
RESULT_DIGITS = 64


def check_width(width):
    if not MIN_WIDTH <= width <= MAX_WIDTH:
        raise ValueError(f"ACC_WIDTH {width} is outside {MIN_WIDTH}..{MAX_WIDTH}")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def interpolate(fraction):
    index = fraction >> 3
    offset = fraction & 7
    base = INTERP[index]
    step = INTERP[index + 1] - INTERP[index]
    return base + ((step * offset) >> 3)


def weight(fraction, shift):
    if shift >= WEIGHT_CUTOFF:
        return 0
    return interpolate(fraction) >> shift


class Tile:
    """One query row against sixteen value columns."""

    def __init__(self, width=DEFAULT_WIDTH):
        check_width(width)
        self.width = width
        self.sum_width = width - 8
        self.running_max = 0
        self.acc = [0] * LANES
        self.total = 0
        self.wrapped = False

    def key(self, score, values, first):
        exponent = score >> 8
        fraction = score & 0xFF

        if first:
            new_max = exponent
            rise = 0
            shift = 0
        else:
            new_max = max(self.running_max, exponent)
            rise = new_max - self.running_max
            shift = new_max - exponent
        clamped = min(rise, self.width - 1)
        p = weight(fraction, shift)

        # accumulate, with the unbounded sum kept only to flag a wrap
        if first:
            self.acc = [0] * LANES
            self.total = 0
            self.wrapped = False
        acc = []
        for lane in range(LANES):
            exact = (self.acc[lane] >> clamped) + p * values[lane]
            acc.append(to_signed(exact, self.width))
            if acc[lane] != exact:
                self.wrapped = True
        exact_total = (self.total >> clamped) + p
        self.total = exact_total & ((1 << self.sum_width) - 1)
        if self.total != exact_total:
            self.wrapped = True
        self.acc = acc
        self.running_max = new_max

        return {"max": new_max, "d": rise, "dc": clamped, "w": shift, "p": p, "l": self.total}

    def normalize(self):
        recip, lead = reciprocal(self.total, self.width)
        return [quotient(value, recip, lead) for value in self.acc]


def reciprocal(total, width=DEFAULT_WIDTH):
    """Returns r (value r / 2^16 of the normalized l) and k, the index of the leading one."""
    sum_width = width - 8
    lead = total.bit_length() - 1 if total else 0
    normal = (total << (sum_width - 1 - lead)) & ((1 << sum_width) - 1)
    mantissa = normal >> (sum_width - 16)
    seed = RECIP[(mantissa >> 9) & 0x3F]
    product = mantissa * seed
    assert product < 1 << 25
    error = (1 << 25) - product
    refined = seed * error
    assert refined < 1 << 35

    # the 17-bit quotient of l == 0 (508 * 2^8) is cut to the 16-bit r register
    recip = (refined >> 17) & ((1 << RECIP_WIDTH) - 1)
    return recip, lead


def quotient(acc, recip, lead):
    sign = 1 if acc < 0 else 0
    magnitude = -acc if sign else acc
    product = magnitude * recip
    if product == 0:
        return 0

    top = product.bit_length() - 1
    assert top >= 15
    mantissa = (product >> (top - 7)) & 0xFF
    guard = (product >> (top - 8)) & 1
    sticky = 1 if product & ((1 << (top - 8)) - 1) else 0
    exponent = top - lead + 111

    if guard and (sticky or mantissa & 1):
        mantissa += 1
        if mantissa == 256:
            mantissa = 128
            exponent += 1
    return (sign << 15) | ((exponent & 0xFF) << 7) | (mantissa & 0x7F)


def tile_row(scores, values, width=DEFAULT_WIDTH):
    """Runs one row through one tile; values[key] holds the sixteen lane values."""
    tile = Tile(width)
    for index, score in enumerate(scores):
        tile.key(score, values[index], index == 0)
    return tile


def split_scores(score_word):
    return [to_signed(score_word >> (16 * row), 16) for row in range(ROWS)]


def split_values(value_word):
    return [to_signed(value_word >> (8 * column), 8) for column in range(COLUMNS)]


def join_scores(scores):
    word = 0
    for row, score in enumerate(scores):
        word |= (score & 0xFFFF) << (16 * row)
    return word


def join_values(values):
    word = 0
    for column, value in enumerate(values):
        word |= (value & 0xFF) << (8 * column)
    return word


class Block:
    """The sixteen tiles and the result collector."""

    def __init__(self, width=DEFAULT_WIDTH):
        check_width(width)
        self.width = width
        self.tiles = [[Tile(width) for _ in range(COLUMN_GROUPS)] for _ in range(ROWS)]
        self.first = True
        self.wrapped = False

    def beat(self, score_word, row_end, value_word, trace=None):
        """Takes one accepted beat; returns the 16 result beats at a row end, else None."""
        scores = split_scores(score_word)
        values = split_values(value_word)
        for row in range(ROWS):
            for group in range(COLUMN_GROUPS):
                lanes = values[LANES * group:LANES * (group + 1)]
                state = self.tiles[row][group].key(scores[row], lanes, self.first)
                if trace is not None and group == 0:
                    trace.append((row, state))
        self.first = bool(row_end)
        if not row_end:
            return None

        results = [[tile.normalize() for tile in tiles] for tiles in self.tiles]
        self.wrapped = any(tile.wrapped for tiles in self.tiles for tile in tiles)
        beats = []
        for lane in range(LANES):
            word = 0
            for row in range(ROWS):
                for group in range(COLUMN_GROUPS):
                    word |= results[row][group][lane] << (16 * (COLUMN_GROUPS * row + group))
            beats.append(word)
        return beats


def run(beats, width=DEFAULT_WIDTH, trace=None):
    """Runs (row_end, score_word, value_word) beats; returns the result beats of every row group."""
    block = Block(width)
    results = []
    for row_end, score_word, value_word in beats:
        out = block.beat(score_word, row_end, value_word, trace)
        if out is not None:
            results.extend(out)
    return results


def format_beat(row_end, score_word, value_word):
    # bit 577 marks a beat, so that a bench finds the end of a file in memory left at 0 or x
    word = (1 << MARK_SHIFT) | (int(bool(row_end)) << ROW_END_SHIFT)
    word |= ((score_word & SCORE_MASK) << SCORE_SHIFT) | (value_word & VALUE_MASK)
    return f"{word:0{INPUT_DIGITS}x}"


def format_result(word):
    return f"{word:0{RESULT_DIGITS}x}"


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


def read_beats(path):
    beats = []
    for word in read_words(path):
        if not (word >> MARK_SHIFT) & 1:
            raise ValueError(f"{path}: beat without its mark bit")
        row_end = (word >> ROW_END_SHIFT) & 1
        beats.append((row_end == 1, (word >> SCORE_SHIFT) & SCORE_MASK, word & VALUE_MASK))
    return beats


def random_group(rng, keys, spread=3.0):
    """A row group of realistic scores (log2 units, Gaussian) and uniform INT8 values."""
    beats = []
    centers = [rng.uniform(-20.0, 20.0) for _ in range(ROWS)]
    for index in range(keys):
        scores = []
        for row in range(ROWS):
            score = int(round(rng.gauss(centers[row], spread) * 256))
            scores.append(max(-32768, min(32767, score)))
        values = [rng.randint(-128, 127) for _ in range(COLUMNS)]
        beats.append((index == keys - 1, join_scores(scores), join_values(values)))
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", nargs="?", help="vector file of input beats (hex, one beat per line)")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="ACC_WIDTH, 28..36")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random row groups")
    parser.add_argument("--keys", type=int, default=64, help="keys per random row group")
    parser.add_argument("--groups", type=int, default=1, help="number of random row groups")
    parser.add_argument("--write-input", metavar="FILE", help="also write the random beats as a vector file")
    parser.add_argument("--trace", action="store_true", help="print the exponent state of column group 0 per key on stderr")
    args = parser.parse_args()

    if args.input:
        beats = read_beats(args.input)
    else:
        rng = random.Random(args.seed)
        beats = []
        for _ in range(args.groups):
            beats.extend(random_group(rng, args.keys))
        if args.write_input:
            with open(args.write_input, "w") as handle:
                handle.write("// generated by model/attn_model.py\n")
                for beat in beats:
                    handle.write(format_beat(*beat) + "\n")

    trace = [] if args.trace else None
    results = run(beats, args.width, trace)
    if trace is not None:
        for index in range(0, len(trace), ROWS):
            for row, state in trace[index:index + ROWS]:
                fields = " ".join(f"{name}={value}" for name, value in state.items())
                print(f"key {index // ROWS} row {row} {fields}", file=sys.stderr)
    for word in results:
        print(format_result(word))


if __name__ == "__main__":
    main()
