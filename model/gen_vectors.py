#!/usr/bin/env python3
"""Writes directed row-group cases and their expected result beats for the testbench."""

import argparse
import pathlib
import random

from attn_model import (COLUMNS, DEFAULT_WIDTH, MAX_WIDTH, MIN_WIDTH, ROWS, Block, check_width,
                        format_beat, format_result, join_scores, join_values, random_group, split_scores,
                        split_values)

SEED = 7
MOST_NEGATIVE = -32768
MOST_POSITIVE = 32767


def score(exponent, fraction=0):
    return max(MOST_NEGATIVE, min(MOST_POSITIVE, exponent * 256 + fraction))


def edge_values(rng):
    # columns 0..15 at -128, 16..31 at 127, the rest mixed
    values = [-128] * 16 + [127] * 16
    values += [rng.choice([-128, 127, -1, 0, 1]) for _ in range(16)]
    values += [rng.randint(-128, 127) for _ in range(16)]
    return values


def rows_to_beats(rows, values):
    keys = len(rows[0])
    assert all(len(row) == keys for row in rows)
    return [(index == keys - 1, join_scores([row[index] for row in rows]), join_values(values[index]))
            for index in range(keys)]


def case_rises(rng, width):
    rows = [
        # rises of 1, 12 and 13, weights at w = 12 and 13
        [score(0), score(1, 37), score(-11, 255), score(-12, 255), score(13, 5), score(26, 200),
         score(26, 255), score(14, 0), score(13, 255), score(26), score(25, 128), score(-100)],
        # rises of 31 and 32, both at or past the clamp of d
        [score(-100), score(-69, 17), score(-37, 99), score(-49, 255), score(-50, 255), score(-6),
         score(26, 64), score(26, 64), score(14, 3), score(13, 250), score(-128), score(26, 1)],
        # a rise of 200, then keys far below
        [score(-100, 255), score(100), score(88, 255), score(87, 255), score(-100), score(100, 128),
         score(99, 77), score(-28), score(100, 255), score(50), score(100, 1), score(88)],
        # extreme scores, a rise of 255
        [MOST_NEGATIVE, MOST_POSITIVE, MOST_NEGATIVE, MOST_POSITIVE - 12 * 256, MOST_POSITIVE - 13 * 256,
         MOST_POSITIVE, MOST_NEGATIVE + 255, 0, MOST_POSITIVE - 256, MOST_POSITIVE, -1, 1],
    ]
    values = [edge_values(rng) for _ in rows[0]]
    return rows_to_beats(rows, values)


def case_extremes(rng, width):
    beats = []
    for keys in (20, 45):
        rows = []
        for row in range(ROWS):
            center = rng.randint(-100, 100)
            rows.append([score(center + rng.randint(-14, 3), rng.randint(0, 255)) for _ in range(keys)])
        values = [edge_values(rng) for _ in range(keys)]
        beats += rows_to_beats(rows, values)
    return beats


def case_one_key(rng, width):
    beats = []
    scores = [[MOST_NEGATIVE, MOST_POSITIVE, 0, 0x00FF], [0x0100, -1, 0x0080, -0x0100],
              [0x1234, -0x4321, 0x7F00, -0x8000 + 1]]
    for row_scores in scores:
        beats.append((True, join_scores(row_scores), join_values(edge_values(rng))))
    for _ in range(3):
        row_scores = [rng.randint(MOST_NEGATIVE, MOST_POSITIVE) for _ in range(ROWS)]
        beats.append((True, join_scores(row_scores), join_values([rng.randint(-128, 127) for _ in range(COLUMNS)])))
    return beats


def case_random(rng, width):
    beats = []
    for keys in (37, 100, 300):
        beats += random_group(rng, keys)
    return beats


def case_bound(rng, width):
    # 2^(W-21) keys at the largest weight, so l and the accumulators reach their bound without a wrap;
    # past 2048 keys the file would grow to megabytes, so wider accumulators get a 2048-key row
    keys = min(1 << (width - 21), 2048)
    rows = [
        [0x00FF] * keys,
        [MOST_POSITIVE] * keys,
        [MOST_NEGATIVE] + [0x00FF] * (keys - 1),
        [score(-3, rng.randint(248, 255)) for _ in range(keys)],
    ]
    values = []
    for index in range(keys):
        alternate = -128 if index % 2 else 127
        values.append([-128] * 16 + [127] * 16 + [alternate] * 16 + [rng.randint(-128, 127) for _ in range(16)])
    return rows_to_beats(rows, values)


CASES = [
    ("rises", case_rises),
    ("extremes", case_extremes),
    ("one_key", case_one_key),
    ("random", case_random),
    ("bound", case_bound),
]


def simulate(beats, width, trace=None):
    """Result beats, or None when an accumulator or the row sum wraps."""
    block = Block(width)
    results = []
    for row_end, score_word, value_word in beats:
        out = block.beat(score_word, row_end, value_word, trace)
        if out is not None:
            if block.wrapped:
                return None
            results.extend(out)
    return results


def coverage(beats, width, seen):
    trace = []
    simulate(beats, width, trace)
    for _, state in trace:
        seen.add(("rise", state["d"]))
        if state["d"] > state["dc"]:
            seen.add(("clamp",))
        if state["w"] >= 13 and state["p"] == 0:
            seen.add(("zero weight",))
    first = True
    for row_end, score_word, value_word in beats:
        scores = split_scores(score_word)
        values = split_values(value_word)
        seen.update(("score", score) for score in scores if score in (MOST_NEGATIVE, MOST_POSITIVE))
        seen.update(("value", value) for value in values if value in (-128, 127))
        if first and row_end:
            seen.add(("one key",))
        first = row_end


REQUIRED = ([("rise", d) for d in (1, 12, 13, 31, 32, 200)]
            + [("clamp",), ("zero weight",), ("one key",), ("value", -128), ("value", 127),
               ("score", MOST_NEGATIVE), ("score", MOST_POSITIVE)])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def files_of(name, beats, width):
    groups = sum(1 for beat in beats if beat[0])
    results = simulate(beats, width)
    if results is None:
        raise SystemExit(f"case {name} wraps at ACC_WIDTH {width}")
    same = all(simulate(beats, other) == results for other in range(MIN_WIDTH, MAX_WIDTH + 1))
    valid = f"ACC_WIDTH {MIN_WIDTH} to {MAX_WIDTH} (the results do not depend on it)" if same else f"ACC_WIDTH {width}"
    head = "// generated by model/gen_vectors.py, do not edit\n"

    beat_lines = [head, f"// case {name}: {len(beats)} beats, {plural(groups, 'row group')}, {valid}\n",
                  "// one beat per line: [579:578] 0, [577] 1, [576] row_end, [575:512] score_data, [511:0] values as fill_data\n"]
    beat_lines += [format_beat(*beat) + "\n" for beat in beats]

    result_lines = [head, f"// case {name}: {len(results)} result beats, {plural(groups, 'row group')}, {valid}\n",
                    "// one beat per line: res_data[255:0], beat 0 of each row group first\n"]
    result_lines += [format_result(word) + "\n" for word in results]
    return {f"{name}_in.hex": "".join(beat_lines), f"{name}_out.hex": "".join(result_lines)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="ACC_WIDTH, 28..36")
    parser.add_argument("--check", action="store_true", help="fail if the files differ from what would be written")
    args = parser.parse_args()
    check_width(args.width)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stale = []
    seen = set()
    for name, build in CASES:
        rng = random.Random(f"{SEED}-{name}")
        beats = build(rng, args.width)
        coverage(beats, args.width, seen)
        for file_name, text in files_of(name, beats, args.width).items():
            path = out / file_name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
    missing = [" ".join(str(part) for part in event) for event in REQUIRED if event not in seen]
    if missing:
        raise SystemExit("cases miss: " + ", ".join(missing))
    if stale:
        raise SystemExit("stale vector files: " + ", ".join(stale))


if __name__ == "__main__":
    main()
