#!/usr/bin/env python3
"""Convergence of the table update on a compressive amplifier."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import estimator as model  # noqa: E402

# Each round sends a burst through the precorrector and the amplifier,
# updates, swaps the new table in and clears the bins. In the last round
# every populated bin must be within the limits.
ROUNDS = 7
SAMPLES_PER_ROUND = 60000
PEAK_MAGNITUDE = 48000
MU = 192
MIN_COUNT = 16
LIMIT_RELATIVE = 0.002
LIMIT_PHASE = 4


def burst(rng, count):
    """Envelope spread evenly up to the peak, uniform phase."""
    magnitude = rng.integers(0, PEAK_MAGNITUDE + 1, count)
    phase = rng.integers(0, 65536, count)
    return magnitude, phase


def run(seed, rounds, samples, mu, corrupt):
    rng = np.random.default_rng(seed)
    amplifier = model.CompressiveAmplifier()
    estimator = model.Estimator()
    estimator.mu = mu
    estimator.min_count = MIN_COUNT
    active = model.unity_table()
    worst = None
    for round_number in range(rounds):
        estimator.clear_bins()
        magnitude, phase = burst(rng, samples)
        for m, p in zip(magnitude, phase):
            envelope, drive_phase = model.precorrect(int(m), int(p), active)
            feedback = amplifier(envelope, drive_phase)
            estimator.accumulate((int(m), int(p)), feedback)
        populated = [b for b in range(model.BINS)
                     if model.is_populated(int(estimator.count[b]), MIN_COUNT)]
        relative = []
        phase_error = []
        for b in populated:
            count = int(estimator.count[b])
            relative.append(abs(int(estimator.sum_a[b]) / count) / model.bin_centre(b))
            phase_error.append(abs(int(estimator.sum_p[b]) / count))
        if not populated:
            print(f'round {round_number}: no bin populated', flush=True)
            return float('inf'), float('inf'), 0
        worst = (max(relative), max(phase_error), len(populated))
        print(f'round {round_number}: {len(populated)} bins populated, '
              f'worst amplitude error {100 * worst[0]:.3f} % of centre, '
              f'worst phase error {worst[1]:.2f} LSB', flush=True)
        active = estimator.update(active)
        if corrupt:
            active = model.unity_table()
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rounds', type=int, default=ROUNDS)
    parser.add_argument('--samples', type=int, default=SAMPLES_PER_ROUND)
    parser.add_argument('--mu', type=int, default=MU)
    parser.add_argument('--corrupt', action='store_true',
                        help='discard every new table, which must make the check fail')
    arguments = parser.parse_args()
    relative, phase, populated = run(arguments.seed, arguments.rounds, arguments.samples,
                                     arguments.mu, arguments.corrupt)
    passed = populated > 0 and relative <= LIMIT_RELATIVE and phase <= LIMIT_PHASE
    print('PASS' if passed else 'FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
