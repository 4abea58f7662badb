"""Rect-to-polar converter, bit-exact model."""

import math
import sys

import numpy as np

GUARD = 4
PHASE_FRACTION = 4
PHASE_WIDTH = 16 + PHASE_FRACTION
X_WIDTH = 21
# 39797 = round(2^16 / K) as signed powers of two
GAIN_TERMS = [(15, 1), (13, 1), (10, -1), (7, -1), (4, -1), (2, 1), (0, 1)]
GAIN_FRACTION = 8
MAX_STAGES = 18

# atan(2^-s) in 2^-20 of a turn
ANGLE = [round(math.atan(2.0 ** -s) / (2 * math.pi) * 2 ** PHASE_WIDTH)
         for s in range(MAX_STAGES)]


def latency(stages):
    return 1 + (stages + 1) // 2 + 2


def y_width(s):
    """Signed width of y after micro-rotation s (-1 for the fold)."""
    return min(21, 23 - s)


def fits(value, width, signed):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) if signed else (1 << width)
    return bool(np.all((value >= low) & (value < high)))


def rotate(i, q, stages=16):
    """Return x, y, z after the last micro-rotation (int64 arrays)."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)

    # fold the left half-plane onto the right
    left = i < 0
    x = np.where(left, -i, i) << GUARD
    y = np.where(left, -q, q) << GUARD
    z = np.where(left, 1 << (PHASE_WIDTH - 1), 0).astype(np.int64)
    assert fits(x, X_WIDTH, False) and fits(y, y_width(-1), True)

    # vectoring micro-rotations, floor shifts
    for s in range(stages):
        up = y >= 0
        x_shift = x >> s
        y_shift = y >> s
        x_next = np.where(up, x + y_shift, x - y_shift)
        y_next = np.where(up, y - x_shift, y + x_shift)
        z = np.where(up, z + ANGLE[s], z - ANGLE[s]) & ((1 << PHASE_WIDTH) - 1)
        x = x_next
        y = y_next
        assert fits(x, X_WIDTH, False) and fits(y, y_width(s), True)
    return x, y, z


def rect_to_polar(i, q, stages=16):
    """Magnitude and phase of signed 16-bit I and Q, as the RTL gives them."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    x, _, z = rotate(i, q, stages)

    # gain correction, each term floored to 2^-8 LSB, then rounded
    total = np.zeros_like(x)
    for power, sign in GAIN_TERMS:
        total += sign * ((x << power) >> (GUARD + 16 - GAIN_FRACTION))
    mag = (total + (1 << (GAIN_FRACTION - 1))) >> GAIN_FRACTION
    phase = ((z + (1 << (PHASE_FRACTION - 1))) >> PHASE_FRACTION) & 0xFFFF
    phase = np.where((i == 0) & (q == 0), 0, phase)
    return mag, phase


def errors(i, q, stages):
    mag, phase = rect_to_polar(i, q, stages)
    exact_mag = np.hypot(i, q)
    exact_phase = np.arctan2(q, i) / (2 * np.pi) * 65536
    phase_error = ((phase - exact_phase + 32768) % 65536) - 32768
    return mag - exact_mag, phase_error, exact_mag


def sweep_inputs(count, seed):
    rng = np.random.default_rng(seed)
    i = rng.integers(-32768, 32768, count)
    q = rng.integers(-32768, 32768, count)
    edge = np.array([-32768, -32767, -1, 0, 1, 32767])
    corner_i, corner_q = np.meshgrid(edge, edge)
    ramp = np.arange(-32768, 32768, 1)
    i = np.concatenate([i, corner_i.ravel(), ramp, np.zeros_like(ramp), ramp, ramp])
    q = np.concatenate([q, corner_q.ravel(), np.zeros_like(ramp), ramp, ramp, -ramp])
    return i, q


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 2000000
    i, q = sweep_inputs(count, 1)
    print(f"rect_to_polar model sweep: {len(i)} inputs")
    for stages in range(13, MAX_STAGES + 1):
        mag_error, phase_error, exact_mag = errors(i, q, stages)
        line = f"stages {stages}: magnitude error {mag_error.min():+.3f} to {mag_error.max():+.3f} LSB"
        for floor in (256, 4096):
            worst = np.abs(phase_error[exact_mag >= floor]).max()
            line += f", phase error at |v| >= {floor} {worst:.2f} LSB"
        print(line)


if __name__ == "__main__":
    main()
