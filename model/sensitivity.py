#!/usr/bin/env python3
# Vector sensitivity to misread arithmetic

import argparse
import contextlib
import pathlib
import sys

import rxdsp_model as rx


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(folder):
    beat_count, blocks, set_count, taps = read_hex(folder / "count.hex")
    beats = read_hex(folder / "beats.hex")
    if len(beats) != beat_count:
        raise ValueError(f"{folder}: {len(beats)} beats, count.hex says {beat_count}")
    sets = []
    expected = []
    for k in range(set_count):
        values = [rx.to_signed(v, 8) for v in read_hex(folder / f"coef_set{k}.hex")]
        sets.append(rx.CoefficientSet(values, taps))
        words = read_hex(folder / f"expect_set{k}.hex")
        if len(words) != blocks * rx.WORDS_PER_BLOCK:
            raise ValueError(f"{folder}: expect_set{k}.hex holds {len(words)} words")
        expected.append(words)
    return beats, blocks, sets, expected


@contextlib.contextmanager
def patched(**replacements):
    saved = {name: getattr(rx, name) for name in replacements}
    for name, function in replacements.items():
        setattr(rx, name, function)
    try:
        yield
    finally:
        for name, function in saved.items():
            setattr(rx, name, function)


# Misreadings of the arithmetic

original_ffe_sums = rx.ffe_sums
original_slice_code = rx.slice_code
original_viterbi = rx.viterbi


def round_half_even(value):
    return round(value / 64)


def round_half_up(value):
    return (value + 32) >> 6


def truncate(value):
    return value >> 6


def wrap8(value):
    return rx.to_signed(value, 8)


def slice_minus_32_low(value):
    return 0 if value == -32 else original_slice_code(value)


def select_highest(candidates):
    for a in reversed(range(4)):
        if not any(rx.before(other, candidates[a]) for o, other in enumerate(candidates) if o != a):
            return a
    raise ArithmeticError("no smallest candidate")


def metric_limit_62(sample, expected):
    return min(abs(sample - expected), 62)


def reversed_taps(rotated, taps):
    return original_ffe_sums(rotated, list(reversed(taps)))


def own_crosstalk(own, other, cross):
    return [rx.fixed(64 * y - cross * rx.slice_level(y)) for y in own]


def post_filter_after_output(cancelled, post):
    out = []
    previous = 0
    for z in cancelled:
        previous = rx.fixed(64 * z + post * previous)
        out.append(previous)
    return out


def slicer_after_post_filter(window, coefficients, trace=None):
    stages = {}
    stages["rotated"] = [rx.rotate(window, coefficients.rotation[t]) for t in range(2)]
    stages["equalized"] = [rx.equalize(stages["rotated"][t], coefficients.ffe[t]) for t in range(2)]
    filtered = [rx.post_filter(stages["equalized"][t], coefficients.post[t]) for t in range(2)]
    cancelled = [rx.cancel_crosstalk(filtered[t], filtered[1 - t], coefficients.cross[t]) for t in range(2)]
    stages["codes"] = [rx.viterbi(cancelled[t], coefficients.post[t]) for t in range(2)]
    return stages


def late_decision(filtered, post, last_step=rx.LAST_DECISION_STEP, trace=None):
    return original_viterbi(filtered, post, last_step + 1)[1:]


MISREADINGS = {
    "rounding half to even": dict(rnd=round_half_even),
    "rounding half up": dict(rnd=round_half_up),
    "rounding by truncation": dict(rnd=truncate),
    "wrap instead of saturation": dict(sat8=wrap8),
    "slicer -32 taken as -48": dict(slice_code=slice_minus_32_low),
    "slicer after the post-filter": dict(run_stages=slicer_after_post_filter),
    "crosstalk from own decision": dict(cancel_crosstalk=own_crosstalk),
    "post-filter on its own output": dict(post_filter=post_filter_after_output),
    "FFE taps reversed": dict(ffe_sums=reversed_taps),
    "branch metric limit 62": dict(branch_metric=metric_limit_62),
    "ACS tie won by highest a": dict(select=select_highest),
    "decisions one symbol late": dict(viterbi=late_decision),
}


def decode_all(beats, blocks, coefficients):
    words = []
    for n in range(blocks):
        words.extend(rx.pack_words(rx.run_stages(rx.block_window(beats, n), coefficients)["codes"]))
    return words


def differing_blocks(words, expected):
    return sum(1 for n in range(len(expected) // 16) if words[16 * n:16 * n + 16] != expected[16 * n:16 * n + 16])


def main():
    parser = argparse.ArgumentParser(description="Count blocks that each misreading of the math changes.")
    parser.add_argument("case", nargs="?", default="tests/cases/short", help="case folder")
    options = parser.parse_args()
    beats, blocks, sets, expected = load_case(pathlib.Path(options.case))

    # Reproduce the vectors
    failed = False
    for k, coefficients in enumerate(sets):
        wrong = differing_blocks(decode_all(beats, blocks, coefficients), expected[k])
        print(f"reference, set {k}: {wrong} of {blocks} blocks differ")
        failed |= wrong != 0

    # Replace one piece at a time
    for name, replacement in MISREADINGS.items():
        counts = []
        with patched(**replacement):
            for k, coefficients in enumerate(sets):
                counts.append(differing_blocks(decode_all(beats, blocks, coefficients), expected[k]))
        caught = any(counts)
        failed |= not caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: blocks differing per set {counts}")

    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
