# Tile reference model

LEVELS = (-48, -16, 16, 48)
WINDOW_BEATS = 19
BEAT_SYMBOLS = 16
WINDOW = WINDOW_BEATS * BEAT_SYMBOLS
LEAD = 16
BLOCK = 256
SURVIVOR_DEPTH = 24
METRIC_LIMIT = 63
FIRST_DECISION_STEP = LEAD + SURVIVOR_DEPTH - 1
LAST_DECISION_STEP = FIRST_DECISION_STEP + BLOCK - 1
WORDS_PER_BLOCK = BLOCK // BEAT_SYMBOLS


def coefficient_count(taps):
    return 10 + 2 * taps


# Fixed-point helpers

def rnd(value):
    """Round value/64 to the nearest integer, halves away from zero."""
    if value >= 0:
        return (value + 32) >> 6
    return -((-value + 32) >> 6)


def sat8(value):
    return max(-128, min(127, value))


def fixed(value):
    return sat8(rnd(value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


# Slicer

def slice_code(value):
    if value >= 32:
        return 3
    if value >= 0:
        return 2
    if value >= -32:
        return 1
    return 0


def slice_level(value):
    return LEVELS[slice_code(value)]


# Coefficient set

class CoefficientSet:
    def __init__(self, values, taps):
        if len(values) != coefficient_count(taps):
            raise ValueError(f"expected {coefficient_count(taps)} coefficients, got {len(values)}")
        for value in values:
            if not -128 <= value <= 127:
                raise ValueError(f"coefficient {value} is outside -128..127")
        self.taps = taps
        self.values = list(values)
        self.rotation = (values[0:3], values[3:6])
        self.ffe = (values[6:6 + taps], values[6 + taps:6 + 2 * taps])
        self.post = (values[6 + 2 * taps], values[7 + 2 * taps])
        self.cross = (values[8 + 2 * taps], values[9 + 2 * taps])

    @classmethod
    def defaults(cls, taps):
        middle = (taps - 1) // 2
        ffe = [0] * taps
        ffe[middle] = 64
        values = [64, 0, 0, 0, 64, 0] + ffe + ffe + [0, 0, 0, 0]
        return cls(values, taps)


# Datapath stages, each as raw sums in units of 1/64 and then rounded

def rotation_sums(samples, row):
    return [row[0] * s1 + row[1] * s2 + row[2] * s3 for s1, s2, s3 in samples]


def ffe_sums(rotated, taps):
    # The output at p needs r[p + M], so the last M window positions have no output.
    middle = (len(taps) - 1) // 2
    sums = []
    for p in range(len(rotated) - middle):
        total = 0
        for k, tap in enumerate(taps):
            q = p + middle - k
            if q >= 0:
                total += tap * rotated[q]
        sums.append(total)
    return sums


def crosstalk_sums(own, other, cross):
    return [64 * y - cross * slice_level(x) for y, x in zip(own, other)]


def post_filter_sums(cancelled, post):
    return [64 * z + post * previous for z, previous in zip(cancelled, [0] + cancelled[:-1])]


def level_sums(post):
    return [[64 * LEVELS[b] + post * LEVELS[a] for b in range(4)] for a in range(4)]


def rotate(samples, row):
    return [fixed(v) for v in rotation_sums(samples, row)]


def equalize(rotated, taps):
    return [fixed(v) for v in ffe_sums(rotated, taps)]


def cancel_crosstalk(own, other, cross):
    return [fixed(v) for v in crosstalk_sums(own, other, cross)]


def post_filter(cancelled, post):
    return [fixed(v) for v in post_filter_sums(cancelled, post)]


def expected_levels(post):
    return [[fixed(v) for v in row] for row in level_sums(post)]


def branch_metric(sample, expected):
    return min(abs(sample - expected), METRIC_LIMIT)


def before(u, v):
    """True when 8-bit path metric u is smaller than v under the modulo compare."""
    return (u - v) % 256 >= 128


def select(candidates):
    for a, candidate in enumerate(candidates):
        if not any(before(other, candidate) for o, other in enumerate(candidates) if o != a):
            return a
    raise ArithmeticError(f"no smallest candidate among {candidates}")


def viterbi(filtered, post, last_step=LAST_DECISION_STEP, trace=None):
    expected = expected_levels(post)
    metrics = [0] * 4
    exact = [0] * 4
    survivors = [(0,) * SURVIVOR_DEPTH] * 4
    decided = []

    for p in range(last_step + 1):
        new_metrics = [0] * 4
        new_exact = [0] * 4
        new_survivors = [None] * 4
        for b in range(4):
            costs = [branch_metric(filtered[p], expected[a][b]) for a in range(4)]
            candidates = [(metrics[a] + costs[a]) % 256 for a in range(4)]
            winner = select(candidates)

            # Track unbounded metrics so that a broken spread bound shows up at once.
            totals = [exact[a] + costs[a] for a in range(4)]
            if totals[winner] != min(totals):
                raise ArithmeticError(f"modulo compare disagrees with exact metrics at step {p}")

            if trace is not None:
                trace.append((p, b, costs, candidates, winner))

            new_metrics[b] = candidates[winner]
            new_exact[b] = totals[winner]
            new_survivors[b] = survivors[winner][1:] + (b,)
        metrics, exact, survivors = new_metrics, new_exact, new_survivors

        if p >= FIRST_DECISION_STEP:
            decided.append(survivors[0][0])
    return decided


# Whole block

def run_stages(window, coefficients, trace=None):
    """Every stage's output for both tributaries, as lists indexed by window position."""
    if len(window) != WINDOW:
        raise ValueError(f"a window holds {WINDOW} symbols, got {len(window)}")
    stages = {}
    stages["rotated"] = [rotate(window, coefficients.rotation[t]) for t in range(2)]
    stages["equalized"] = [equalize(stages["rotated"][t], coefficients.ffe[t]) for t in range(2)]
    stages["cancelled"] = [
        cancel_crosstalk(stages["equalized"][t], stages["equalized"][1 - t], coefficients.cross[t])
        for t in range(2)
    ]
    stages["filtered"] = [post_filter(stages["cancelled"][t], coefficients.post[t]) for t in range(2)]
    stages["codes"] = [
        viterbi(stages["filtered"][t], coefficients.post[t], trace=None if trace is None else trace[t])
        for t in range(2)
    ]
    return stages


def tributary_codes(window, coefficients):
    """Decided codes of both tributaries for the 256 block symbols."""
    return run_stages(window, coefficients)["codes"]


def pack_words(codes):
    words = []
    for i in range(WORDS_PER_BLOCK):
        word = 0
        for j in range(BEAT_SYMBOLS):
            s = BEAT_SYMBOLS * i + j
            word |= codes[0][s] << (2 * j)
            word |= codes[1][s] << (32 + 2 * j)
        words.append(word)
    return words


def decode_block(window, coefficients):
    return pack_words(tributary_codes(window, coefficients))


# Beats

def beat_symbols(beat):
    symbols = []
    for i in range(BEAT_SYMBOLS):
        field = beat >> (18 * i)
        symbols.append(tuple(to_signed(field >> (6 * c), 6) for c in range(3)))
    return symbols


def pack_beat(symbols):
    beat = 0
    for i, components in enumerate(symbols):
        for c, value in enumerate(components):
            value = int(value)
            if not -32 <= value <= 31:
                raise ValueError(f"sample {value} does not fit in 6 bits")
            beat |= (value & 0x3F) << (18 * i + 6 * c)
    return beat


def block_window(beats, n):
    """Symbols of block n: lead beat 16n-1 (zero for block 0), 16 block beats and 2 trail beats."""
    first = BEAT_SYMBOLS * n - 1
    window = []
    for b in range(first, first + WINDOW_BEATS):
        window.extend(beat_symbols(beats[b] if b >= 0 else 0))
    return window


def complete_blocks(beat_count):
    if beat_count < WINDOW_BEATS - 1:
        return 0
    return (beat_count - (WINDOW_BEATS - 1)) // BEAT_SYMBOLS + 1
