#!/usr/bin/env python3
"""Measures the model's BF16 results against exact division and against the real softmax average."""

import argparse
import math
import random
from fractions import Fraction

from attn_model import (DEFAULT_WIDTH, INTERP, LANES, Tile, check_width, interpolate,
                        quotient, reciprocal, weight)


def round_bf16(value):
    """Exactly rounded BF16 (nearest even) of a nonzero rational in the normal range."""
    sign = 1 if value < 0 else 0
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    scaled = value / Fraction(2) ** (exponent - 7)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
        if mantissa == 256:
            mantissa = 128
            exponent += 1
    return (sign << 15) | ((exponent + 127) << 7) | (mantissa & 0x7F)


def bf16_value(bits):
    if bits & 0x7FFF == 0:
        return Fraction(0)
    exponent = (bits >> 7) & 0xFF
    value = Fraction(128 | (bits & 0x7F)) * Fraction(2) ** (exponent - 127 - 7)
    return -value if bits >> 15 else value


def bf16_order(bits):
    return -(bits & 0x7FFF) if bits >> 15 else bits & 0x7FFF


def ulp_of(value):
    value = abs(value)
    return 2.0 ** (math.floor(math.log2(value)) - 7)


class Stats:
    def __init__(self, name):
        self.name = name
        self.count = 0
        self.mismatches = 0
        self.max_ulp_rounded = 0
        self.max_ulp_exact = 0.0

    def add(self, acc, total, result):
        self.count += 1
        if acc == 0:
            if result != 0:
                self.mismatches += 1
                self.max_ulp_rounded = max(self.max_ulp_rounded, abs(bf16_order(result)))
            return
        exact = Fraction(acc, total)
        rounded = round_bf16(exact)
        distance = abs(bf16_order(result) - bf16_order(rounded))
        if distance:
            self.mismatches += 1
        self.max_ulp_rounded = max(self.max_ulp_rounded, distance)
        error = abs(bf16_value(result) - exact)
        self.max_ulp_exact = max(self.max_ulp_exact, float(error) / ulp_of(float(exact)))

    def merge(self, other):
        self.count += other.count
        self.mismatches += other.mismatches
        self.max_ulp_rounded = max(self.max_ulp_rounded, other.max_ulp_rounded)
        self.max_ulp_exact = max(self.max_ulp_exact, other.max_ulp_exact)

    def figures(self):
        share = self.mismatches / self.count if self.count else 0.0
        return [
            (f"{self.name}_results", self.count),
            (f"{self.name}_max_ulp_vs_rounded", self.max_ulp_rounded),
            (f"{self.name}_mismatch_share", f"{share:.6f}"),
            (f"{self.name}_max_ulp_vs_exact", f"{self.max_ulp_exact:.4f}"),
        ]


class SoftmaxStats:
    """Error against the real-valued average sum(2^s v) / sum(2^s) in double precision."""

    def __init__(self, name):
        self.name = name
        self.count = 0
        self.max_abs = 0.0
        self.max_ulp_large = 0.0
        self.equal = 0
        self.ulps = []

    def add_row(self, scores, values, results):
        top = max(scores)
        weights = [2.0 ** ((score - top) / 256.0) for score in scores]
        norm = sum(weights)
        for lane, result in enumerate(results):
            real = sum(w * v[lane] for w, v in zip(weights, values)) / norm
            got = float(bf16_value(result))
            self.count += 1
            self.max_abs = max(self.max_abs, abs(got - real))
            if real != 0.0:
                ulps = abs(got - real) / ulp_of(real)
                self.ulps.append(ulps)
                if abs(real) >= 1.0:
                    self.max_ulp_large = max(self.max_ulp_large, ulps)
                if round_bf16(Fraction(real)) == result:
                    self.equal += 1

    def figures(self):
        self.ulps.sort()
        median = self.ulps[len(self.ulps) // 2] if self.ulps else 0.0
        p99 = self.ulps[int(len(self.ulps) * 0.99)] if self.ulps else 0.0
        return [
            (f"{self.name}_softmax_max_abs_error", f"{self.max_abs:.6f}"),
            (f"{self.name}_softmax_max_ulp_where_abs_ge_1", f"{self.max_ulp_large:.4f}"),
            (f"{self.name}_softmax_median_ulp", f"{median:.4f}"),
            (f"{self.name}_softmax_p99_ulp", f"{p99:.4f}"),
            (f"{self.name}_softmax_share_equal_to_rounded", f"{self.equal / self.count:.6f}" if self.count else "0"),
        ]


def run_row(scores, values, width, stats, softmax=None):
    tile = Tile(width)
    for index, score in enumerate(scores):
        tile.key(score, values[index], index == 0)
    assert not tile.wrapped
    results = tile.normalize()
    for lane in range(LANES):
        stats.add(tile.acc[lane], tile.total, results[lane])
    if softmax is not None:
        softmax.add_row(scores, values, results)
    return tile


def clip_score(value):
    return max(-32768, min(32767, int(round(value))))


def random_values(rng, kind):
    if kind == "uniform":
        return [rng.randint(-128, 127) for _ in range(LANES)]
    if kind == "gauss":
        return [max(-128, min(127, int(round(rng.gauss(0, 40))))) for _ in range(LANES)]
    if kind == "negative":
        return [rng.randint(-128, -1) for _ in range(LANES)]
    if kind == "min":
        return [-128] * LANES
    raise ValueError(kind)


def realistic(rng, width, rows, stats, softmax):
    longest = 1 << (width - 21)
    for _ in range(rows):
        keys = int(round(math.exp(rng.uniform(0.0, math.log(longest)))))
        spread = rng.choice([0.5, 1.0, 2.0, 4.0, 8.0])
        center = rng.uniform(-40.0, 40.0)
        kind = rng.choice(["uniform", "gauss"])
        scores = [clip_score(rng.gauss(center, spread) * 256) for _ in range(keys)]
        values = [random_values(rng, kind) for _ in range(keys)]
        run_row(scores, values, width, stats, softmax)


def one_key(width, stats):
    # every fraction against every value: l = p and acc = p v, so acc / l = v exactly
    for fraction in range(256):
        for start in range(-128, 128, LANES):
            run_row([fraction], [list(range(start, start + LANES))], width, stats)


def exact_4096(rng, width, rows, stats):
    # earlier keys shifted out by a rise of 30 or more, later keys at w >= 13
    for _ in range(rows):
        before = rng.randint(0, 20)
        after = rng.randint(0, 20)
        scores = [clip_score(rng.uniform(-128, -30) * 256) for _ in range(before)]
        scores.append(0)
        scores += [clip_score(rng.uniform(-128, -13) * 256) for _ in range(after)]
        values = [random_values(rng, "uniform") for _ in scores]
        tile = run_row(scores, values, width, stats)
        assert tile.total == 4096


def near_top(rng, width, rows, stats):
    # rows at the overflow bound with every weight near its largest, l just under 2^LW
    longest = 1 << (width - 21)
    for index in range(rows):
        fractions = [255] * longest if index == 0 else [rng.randint(248, 255) for _ in range(longest)]
        scores = fractions
        kind = "min" if index % 3 == 0 else "uniform"
        values = [random_values(rng, kind) for _ in scores]
        tile = run_row(scores, values, width, stats)
        assert tile.total >= (1 << (width - 8)) - (1 << (width - 12))


def near_top_direct(rng, width, count, stats):
    # the normalizer alone at l = 2^LW - j, acc anywhere in -128 l .. 127 l
    sum_width = width - 8
    for index in range(count):
        total = (1 << sum_width) - 1 - (index % 4096)
        recip, lead = reciprocal(total, width)
        acc = rng.randint(-128 * total, 127 * total)
        acc = max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, acc))
        stats.add(acc, total, quotient(acc, recip, lead))


def rises(rng, width, rows, stats, softmax):
    for _ in range(rows):
        keys = rng.randint(2, 64)
        exponent = rng.randint(-128, -60)
        scores = []
        for _ in range(keys):
            if rng.random() < 0.3:
                exponent = min(127, exponent + rng.randint(13, 80))
            scores.append(clip_score(exponent * 256 + rng.randint(0, 255) - rng.randint(0, 8) * 256))
        values = [random_values(rng, "uniform") for _ in scores]
        run_row(scores, values, width, stats, softmax)


def value_rows(rng, width, rows, kind, stats, softmax):
    for _ in range(rows):
        keys = rng.randint(1, 300)
        center = rng.uniform(-20.0, 20.0)
        scores = [clip_score(rng.gauss(center, 3.0) * 256) for _ in range(keys)]
        values = [random_values(rng, kind) for _ in scores]
        run_row(scores, values, width, stats, softmax)


def table_figures():
    recip_worst = 0.0
    recip_low = 1 << 16
    for mantissa in range(1 << 15, 1 << 16):
        recip, _ = reciprocal(mantissa << (DEFAULT_WIDTH - 8 - 16), DEFAULT_WIDTH)
        recip_low = min(recip_low, recip)
        recip_worst = max(recip_worst, abs(recip - (1 << 31) / mantissa))
    weight_worst = 0.0
    for fraction in range(256):
        for shift in range(13):
            weight_worst = max(weight_worst, abs(weight(fraction, shift) - 4096 * 2.0 ** (fraction / 256 - shift)))
    interp_worst = max(abs(interpolate(f) - 4096 * 2.0 ** (f / 256)) for f in range(256))
    return [
        ("recip_max_error_lsb", f"{recip_worst:.4f}"),
        ("recip_min_value", recip_low),
        ("interp_max_error_lsb", f"{interp_worst:.4f}"),
        ("weight_max_error_lsb", f"{weight_worst:.4f}"),
        ("interp_max_value", max(INTERP[i] + (((INTERP[i + 1] - INTERP[i]) * 7) >> 3) for i in range(32))),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="ACC_WIDTH, 28..36")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--rows", type=int, default=1000, help="realistic rows")
    args = parser.parse_args()
    check_width(args.width)
    rng = random.Random(args.seed)

    groups = []
    averages = []

    stats = Stats("realistic")
    softmax = SoftmaxStats("realistic")
    realistic(rng, args.width, args.rows, stats, softmax)
    groups.append(stats)
    averages.append(softmax)

    stats = Stats("one_key")
    one_key(args.width, stats)
    groups.append(stats)

    stats = Stats("l_4096")
    exact_4096(rng, args.width, 2000, stats)
    groups.append(stats)

    stats = Stats("l_near_top_rows")
    near_top(rng, args.width, 12, stats)
    groups.append(stats)

    stats = Stats("l_near_top")
    near_top_direct(rng, args.width, 50000, stats)
    groups.append(stats)

    stats = Stats("max_rise")
    softmax = SoftmaxStats("max_rise")
    rises(rng, args.width, 2000, stats, softmax)
    groups.append(stats)
    averages.append(softmax)

    stats = Stats("negative")
    softmax = SoftmaxStats("negative")
    value_rows(rng, args.width, 300, "negative", stats, softmax)
    groups.append(stats)
    averages.append(softmax)

    stats = Stats("value_min")
    softmax = SoftmaxStats("value_min")
    value_rows(rng, args.width, 300, "min", stats, softmax)
    groups.append(stats)
    averages.append(softmax)

    total = Stats("all")
    for stats in groups:
        total.merge(stats)

    print(f"FIGURE width {args.width}")
    print(f"FIGURE seed {args.seed}")
    for stats in groups + [total]:
        for name, value in stats.figures():
            print(f"FIGURE {name} {value}")
    for softmax in averages:
        for name, value in softmax.figures():
            print(f"FIGURE {name} {value}")
    for name, value in table_figures():
        print(f"FIGURE {name} {value}")


if __name__ == "__main__":
    main()
