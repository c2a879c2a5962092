#!/usr/bin/env python3
# Reference model self-test

import random
import sys

import rxdsp_model as rx

failures = 0


def check(name, got, expected):
    global failures
    if got == expected:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got}, expected {expected}")


# Rounding, halves away from zero
check("rnd 0.5", rx.rnd(32), 1)
check("rnd -0.5", rx.rnd(-32), -1)
check("rnd 0.484", rx.rnd(31), 0)
check("rnd -0.484", rx.rnd(-31), 0)
check("rnd 1.484", rx.rnd(95), 1)
check("rnd 1.5", rx.rnd(96), 2)
check("rnd -1.5", rx.rnd(-96), -2)
check("rnd 2.5", rx.rnd(160), 3)
check("rnd -2.5", rx.rnd(-160), -3)

# Saturation after rounding
check("fixed 127.484", rx.fixed(127 * 64 + 31), 127)
check("fixed 127.5", rx.fixed(127 * 64 + 32), 127)
check("fixed -128.484", rx.fixed(-128 * 64 - 31), -128)
check("fixed -128.5", rx.fixed(-128 * 64 - 32), -128)
check("fixed 300", rx.fixed(300 * 64), 127)

# Slicer thresholds
for value, level in ((32, 48), (31, 16), (0, 16), (-1, -16), (-32, -16), (-33, -48)):
    check(f"slicer {value}", rx.slice_level(value), level)

# Modulo compare and ties
check("250 before 5", rx.before(250, 5), True)
check("5 before 250", rx.before(5, 250), False)
check("100 before 227", rx.before(100, 227), True)
check("227 before 100", rx.before(227, 100), False)
check("equal is not before", rx.before(40, 40), False)
check("select tie at 0 and 1", rx.select([7, 7, 9, 9]), 0)
check("select tie at 1 and 2", rx.select([9, 7, 7, 9]), 1)
check("select across the wrap", rx.select([3, 250, 2, 251]), 1)
check("select tie across the wrap", rx.select([3, 255, 2, 255]), 1)

# Rotation
check("rotation exact", rx.rotate([(5, 3, -1)], (64, 32, -32)), [7])
check("rotation half", rx.rotate([(3, 0, 0), (-3, 0, 0)], (32, 0, 0)), [2, -2])
check("rotation saturates", rx.rotate([(31, 31, 31), (-32, -32, -32)], (127, 127, 127)), [127, -128])

# FFE orientation and cleared delay line
newest = [64, 0, 0, 0, 0, 0, 0, 0, 0]
check("tap 0 is newest", rx.equalize([1, 2, 3, 4, 5, 6, 7, 8, 9, 10], newest), [5, 6, 7, 8, 9, 10])
oldest = [0, 0, 0, 0, 0, 0, 0, 0, 64]
check("tap 8 is oldest", rx.equalize([1, 2, 3, 4, 5, 6, 7, 8, 9, 10], oldest), [0, 0, 0, 0, 1, 2])
smooth = [0, 0, 0, 32, 64, 32, 0, 0, 0]
check("ffe halves", rx.equalize([2, 5, 1, 0, 0, 0, 0, 0], smooth), [5, 7, 4, 1])
check("ffe saturates", rx.equalize([100] * 9, [127] * 9), [127] * 5)

# Crosstalk uses the other tributary's tentative level
check("crosstalk exact", rx.cancel_crosstalk([20], [40], 8), [14])
check("crosstalk half up", rx.cancel_crosstalk([20], [40], 2), [19])
check("crosstalk half down", rx.cancel_crosstalk([-20], [-40], 2), [-19])
check("crosstalk at slicer 0", rx.cancel_crosstalk([10], [0], 64), [-6])
check("crosstalk at slicer -32", rx.cancel_crosstalk([10], [-32], 64), [26])
check("crosstalk saturates", rx.cancel_crosstalk([127], [-100], 10), [127])

# Post-filter starts from zero
check("post-filter", rx.post_filter([14, 10, -3], 32), [14, 17, 2])
check("post-filter half", rx.post_filter([1, 0, -1, 0], 32), [1, 1, -1, -1])

# Expected levels
check("levels a=26 (3,3)", rx.expected_levels(26)[3][3], 68)
check("levels a=26 (0,3)", rx.expected_levels(26)[0][3], 29)
check("levels a=26 (3,0)", rx.expected_levels(26)[3][0], -29)
check("levels a=110 saturate", (rx.expected_levels(110)[3][3], rx.expected_levels(110)[0][0]), (127, -128))
check("branch metric limit", rx.branch_metric(127, -128), 63)
check("branch metric", rx.branch_metric(5, 16), 11)

# Viterbi recovers a noiseless partial-response sequence
generator = random.Random(5)
post = 40
sent = [generator.randrange(4) for _ in range(rx.WINDOW)]
levels = rx.expected_levels(post)
noiseless = [levels[sent[p - 1] if p > 0 else 0][sent[p]] for p in range(rx.WINDOW)]
noiseless[0] = rx.fixed(64 * rx.LEVELS[sent[0]])
check("viterbi noiseless", rx.viterbi(noiseless, post), sent[rx.LEAD:rx.LEAD + rx.BLOCK])

# Word packing with the tie rule: S1 = 31 decides code 2, S2 = -32 ties and decides code 0
window = [(31, -32, 0)] * rx.WINDOW
check("packing with ties", rx.decode_block(window, rx.CoefficientSet.defaults(9)),
      [0x00000000AAAAAAAA] * rx.WORDS_PER_BLOCK)

# Alignment of block symbols with the defaults, which reduce to a nearest-level decision
values = [(p * 7) % 64 - 32 for p in range(rx.WINDOW)]
window = [(v, -v - 1, 0) for v in values]


def nearest(v):
    distances = [min(abs(v - level), rx.METRIC_LIMIT) for level in rx.LEVELS]
    return distances.index(min(distances))


expected = []
for i in range(rx.WORDS_PER_BLOCK):
    word = 0
    for j in range(rx.BEAT_SYMBOLS):
        s1, s2, _ = window[rx.LEAD + 16 * i + j]
        word |= nearest(s1) << (2 * j) | nearest(s2) << (32 + 2 * j)
    expected.append(word)
check("block alignment", rx.decode_block(window, rx.CoefficientSet.defaults(9)), expected)

# Beat layout
symbols = [(i - 16, 2 * i - 32, 31 - i) for i in range(16)]
beat = rx.pack_beat(symbols)
check("beat round trip", rx.beat_symbols(beat), symbols)
check("beat symbol 0 bits", beat & 0x3FFFF, (0x30 & 0x3F) | ((-32 & 0x3F) << 6) | (31 << 12))

# Block count
check("blocks in 4096 beats", rx.complete_blocks(4096), 255)
check("blocks in 18 beats", rx.complete_blocks(18), 1)
check("blocks in 17 beats", rx.complete_blocks(17), 0)

if failures:
    print(f"{failures} check(s) failed")
    sys.exit(1)
print("all checks passed")
