# Test channel and coefficient design

import numpy as np

import rxdsp_model as rx

# Tributary responses, main cursor at index 2
RESPONSE = (
    np.array([0.03, -0.09, 1.0, 0.36, 0.14, 0.05]),
    np.array([0.02, -0.07, 1.0, 0.28, 0.17, 0.06]),
)

# Crosstalk into each tributary from the other, same alignment
CROSSTALK = (
    np.array([0.0, 0.02, 0.13, 0.04]),
    np.array([0.0, -0.02, -0.09, -0.03]),
)

CURSOR = 2
LEVEL_STEP = 6.0
NOISE_RMS = 1.5
OVERLOAD_GAIN = 2.5
OVERLOAD_SYMBOLS = 48
OVERLOAD_SPACING = 1200
STOKES_ANGLES = (0.7, 1.0, 0.45)
ROTATION_GAIN = 1.9


def stokes_rotation(angles=STOKES_ANGLES):
    a, b, c = angles
    about_x = np.array([[1, 0, 0], [0, np.cos(a), -np.sin(a)], [0, np.sin(a), np.cos(a)]])
    about_y = np.array([[np.cos(b), 0, np.sin(b)], [0, 1, 0], [-np.sin(b), 0, np.cos(b)]])
    about_z = np.array([[np.cos(c), -np.sin(c), 0], [np.sin(c), np.cos(c), 0], [0, 0, 1]])
    return about_z @ about_y @ about_x


def filter_aligned(levels, response):
    full = np.convolve(levels, response)
    return full[CURSOR:CURSOR + len(levels)]


def generate(symbol_count, seed):
    """Random PAM4 codes of two tributaries, their quantised Stokes samples and the overload mask."""
    rng = np.random.default_rng(seed)
    codes = rng.integers(0, 4, size=(2, symbol_count))
    levels = 2 * codes - 3

    # Apply ISI and crosstalk
    received = np.stack([
        filter_aligned(levels[t], RESPONSE[t]) + filter_aligned(levels[1 - t], CROSSTALK[t])
        for t in range(2)
    ])

    # Add short power transients on one tributary at a time, which drive the ADC into clipping
    overload = np.zeros(symbol_count, dtype=bool)
    for event, start in enumerate(range(OVERLOAD_SPACING // 2, symbol_count, OVERLOAD_SPACING)):
        overload[start:start + OVERLOAD_SYMBOLS] = True
        received[event % 2, start:start + OVERLOAD_SYMBOLS] *= OVERLOAD_GAIN

    # Spread both tributaries over S1, S2 and S3
    mixing = stokes_rotation()[:, :2]
    stokes = LEVEL_STEP * (mixing @ received) + rng.normal(0.0, NOISE_RMS, size=(3, symbol_count))

    # Quantise to signed 6 bits, the ADC clips
    samples = np.clip(np.rint(stokes), -32, 31).astype(int).T
    return codes, samples, overload


def quantise(values):
    return [int(v) for v in np.clip(np.rint(64 * np.asarray(values)), -128, 127)]


def design(samples, codes, overload, taps, gain=ROTATION_GAIN, swap=False):
    """Least-squares coefficient set for the given training stretch.

    Rotation rows project on the tributaries' Stokes directions. The FFE taps and the
    crosstalk weight are fitted jointly to the ideal levels away from the overload
    stretches, and the post-filter is the first-order whitening filter of the remaining noise.
    """
    order = (1, 0) if swap else (0, 1)
    mixing = stokes_rotation()
    rows = [quantise(gain * mixing[:, order[t]]) for t in range(2)]
    window = [tuple(int(v) for v in s) for s in samples]
    middle = (taps - 1) // 2
    count = len(window)

    # Fit FFE and crosstalk
    rotated = [np.array(rx.rotate(window, rows[t])) for t in range(2)]
    targets = [16.0 * (2 * codes[order[t]] - 3) for t in range(2)]
    near_overload = np.convolve(overload, np.ones(2 * taps + 1), mode="same") > 0
    valid = np.arange(taps, count - taps)
    valid = valid[~near_overload[valid]]
    fitted = []
    for t in range(2):
        columns = [rotated[t][valid + middle - k] for k in range(taps)]
        columns.append(-targets[1 - t][valid])
        matrix = np.stack(columns, axis=1)
        solution, *_ = np.linalg.lstsq(matrix, targets[t][valid], rcond=None)
        fitted.append(solution)
    ffe = [quantise(fitted[t][:taps]) for t in range(2)]
    cross = [quantise(fitted[t][taps:])[0] for t in range(2)]

    # Whiten the residual noise
    equalized = [rx.equalize(rotated[t].tolist(), ffe[t]) for t in range(2)]
    post = []
    for t in range(2):
        cancelled = np.array(rx.cancel_crosstalk(equalized[t], equalized[1 - t], cross[t]))
        residual = cancelled - targets[t][:len(cancelled)]
        pairs = valid[np.isin(valid - 1, valid)]
        correlation = np.dot(residual[pairs], residual[pairs - 1]) / np.dot(residual[valid], residual[valid])
        post.append(quantise([-correlation])[0])

    values = rows[0] + rows[1] + ffe[0] + ffe[1] + post + cross
    return rx.CoefficientSet(values, taps)

