"""Estimator reference model."""

import numpy as np

BINS = 512
REFERENCE_DEPTH = 256
COUNT_LIMIT = 4095
ERROR_MIN = -8192
ERROR_MAX = 8191
GAIN_STEP_LIMIT = 65536
UNITY_ENTRY = 0x80000000
LAG_MIN = -512
LAG_MAX = 511

# walk cycles per bin, and the extra cycle for a write-back at the start
CYCLES_COPIED = 7
CYCLES_UPDATED = 111
CYCLES_UPDATED_BIN0 = 87
CYCLES_FILL = 512


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap16(value):
    """Two's complement value of the low 16 bits."""
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bin_index(magnitude):
    return min((magnitude + 64) >> 7, BINS - 1)


def bin_centre(index):
    return 32 if index == 0 else 128 * index


def amplitude_error(feedback_mag, reference_mag):
    return clamp(feedback_mag - reference_mag, ERROR_MIN, ERROR_MAX)


def phase_error(feedback_phase, reference_phase):
    return clamp(wrap16(feedback_phase - reference_phase), ERROR_MIN, ERROR_MAX)


def round_half_up(numerator, denominator):
    """floor(numerator / denominator + 1/2) for numerator >= 0, as the
    divider forms it from floor(2 numerator / denominator)."""
    return ((2 * numerator) // denominator + 1) >> 1


def signed_mean(total, count):
    magnitude = round_half_up(abs(total), count)
    return -magnitude if total < 0 else magnitude


def pack_bin(count, sum_a, sum_p):
    return (count << 52) | ((sum_a & 0x3FFFFFF) << 26) | (sum_p & 0x3FFFFFF)


def unpack_bin(word):
    count = (word >> 52) & 0xFFF
    sum_a = (word >> 26) & 0x3FFFFFF
    sum_p = word & 0x3FFFFFF
    if sum_a & (1 << 25):
        sum_a -= 1 << 26
    if sum_p & (1 << 25):
        sum_p -= 1 << 26
    return count, sum_a, sum_p


def is_populated(count, min_count):
    return count >= max(min_count, 1)


def gain_step(mean_a, index, mu):
    magnitude = abs(mean_a)
    if index == 0:
        step = 8 * magnitude * mu
    else:
        step = round_half_up(2 * magnitude * mu, index)
    step = min(step, GAIN_STEP_LIMIT)
    return -step if mean_a < 0 else step


def phase_step(mean_p, mu):
    step = round_half_up(abs(mean_p) * mu, 256)
    return -step if mean_p < 0 else step


def update_entry(count, sum_a, sum_p, index, entry, mu):
    """New shadow entry for a populated bin."""
    gain = (entry >> 16) & 0xFFFF
    phase = entry & 0xFFFF
    mean_a = signed_mean(sum_a, count)
    mean_p = signed_mean(sum_p, count)
    new_gain = clamp(gain - gain_step(mean_a, index, mu), 0, 0xFFFF)
    new_phase = (phase - phase_step(mean_p, mu)) & 0xFFFF
    return (new_gain << 16) | new_phase


class Estimator:
    """The estimator's stored state, bit-exact in the pairing, the bin sums
    and the table update. Each sample takes effect in the cycle it arrives,
    not when the pipeline adds it, so the model matches the RTL wherever the
    testbench keeps commands clear of samples in flight."""

    def __init__(self):
        self.count = np.zeros(BINS, dtype=np.int64)
        self.sum_a = np.zeros(BINS, dtype=np.int64)
        self.sum_p = np.zeros(BINS, dtype=np.int64)
        self.enabled = False
        self.loop_delay = 0
        self.mu = 64
        self.min_count = 16
        self.walking = False
        self.clearing = False
        self.dropped = 0
        self.result_valid = False
        self.result_bin = 0
        self.references = [(0, 0)] * REFERENCE_DEPTH
        self.restart()

    # sample counts

    def restart(self):
        self.reference_phase = 0
        self.written = 0
        self.samples = 0
        self.lag = 0

    def set_enable(self, enabled):
        self.enabled = enabled
        if not enabled:
            self.restart()

    def reset_feedback(self):
        self.restart()
        self.dropped = 0

    def cycle(self, reference=None, feedback=None, swap=False, busy=False):
        """One clock cycle with an optional ref_valid, fb_valid and
        swap_done. busy says that the previous sample is still in flight.
        Returns what became of the feedback sample: None, 'early',
        'accumulated', 'saturated', 'dropped' or 'discarded'."""
        if swap:
            self.swap()
        if not self.enabled:
            return None
        write_now = reference is not None and self.reference_phase == 0
        if reference is not None:
            self.reference_phase = (self.reference_phase + 1) % 4
        if write_now:
            self.references[self.written % REFERENCE_DEPTH] = reference
        lag_now = self.lag + (1 if write_now else 0)
        outcome = None
        if feedback is not None:
            distance = lag_now + self.loop_delay
            eligible = self.samples >= self.loop_delay and 1 <= distance <= REFERENCE_DEPTH
            if not eligible:
                outcome = 'early'
            elif self.walking:
                self.dropped = min(self.dropped + 1, 0xFFFF)
                outcome = 'dropped'
            elif self.clearing or busy:
                outcome = 'discarded'
            else:
                index = (self.samples - self.loop_delay) % REFERENCE_DEPTH
                outcome = self.accumulate(self.references[index], feedback)
        self.lag = clamp(lag_now - (1 if feedback is not None else 0), LAG_MIN, LAG_MAX)
        if write_now:
            self.written += 1
        if feedback is not None:
            self.samples += 1
        return outcome

    # bins

    def accumulate(self, reference, feedback):
        index = bin_index(reference[0])
        self.result_valid = True
        self.result_bin = index
        if self.count[index] >= COUNT_LIMIT:
            return 'saturated'
        self.count[index] += 1
        self.sum_a[index] += amplitude_error(feedback[0], reference[0])
        self.sum_p[index] += phase_error(feedback[1], reference[1])
        return 'accumulated'

    def bin_word(self, index):
        return pack_bin(int(self.count[index]), int(self.sum_a[index]), int(self.sum_p[index]))

    def read_bin(self, index):
        self.result_valid = False
        return self.bin_word(index)

    def clear_bins(self):
        self.count[:] = 0
        self.sum_a[:] = 0
        self.sum_p[:] = 0
        self.result_valid = False

    def swap(self):
        self.clear_bins()
        self.restart()

    def bist(self):
        self.clear_bins()
        self.restart()

    # table update

    def walk_cycles(self):
        """Cycles from the first busy cycle of a walk to update_done."""
        cycles = 1 if self.result_valid else 0
        for index in range(BINS):
            if not is_populated(int(self.count[index]), self.min_count):
                cycles += CYCLES_COPIED
            elif index == 0:
                cycles += CYCLES_UPDATED_BIN0
            else:
                cycles += CYCLES_UPDATED
        return cycles

    def update(self, active):
        """Walk the bins against the active table. Returns the new shadow
        table and erases every populated bin."""
        shadow = list(active)
        for index in range(BINS):
            count = int(self.count[index])
            if not is_populated(count, self.min_count):
                continue
            shadow[index] = update_entry(count, int(self.sum_a[index]), int(self.sum_p[index]),
                                         index, active[index], self.mu)
            self.count[index] = 0
            self.sum_a[index] = 0
            self.sum_p[index] = 0
        self.result_valid = False
        return shadow


def unity_table():
    return [UNITY_ENTRY] * BINS


# precorrector and power amplifier, for scenarios that close the loop

def precorrect(magnitude, phase, table):
    """Envelope and phase after the precorrector's interpolation, as in its
    own specification."""
    k = magnitude >> 7
    fraction = magnitude & 0x7F
    k1 = min(k + 1, BINS - 1)
    g0, g1 = table[k] >> 16, table[k1] >> 16
    p0, p1 = wrap16(table[k]), wrap16(table[k1])
    gain = g0 + (((g1 - g0) * fraction + 64) >> 7)
    step = wrap16(p1 - p0)
    correction = wrap16(p0 + ((step * fraction + 64) >> 7))
    envelope = min((magnitude * gain + 16384) >> 15, 0xFFFF)
    return envelope, (phase + correction) & 0xFFFF


class CompressiveAmplifier:
    """Soft-limiting amplifier with AM-PM conversion, in feedback units."""

    def __init__(self, knee=90000.0, am_pm=2000.0):
        self.knee = knee
        self.am_pm = am_pm

    def __call__(self, envelope, phase):
        ratio = envelope / self.knee
        magnitude = envelope / np.sqrt(1.0 + ratio * ratio)
        shift = self.am_pm * (envelope / 65536.0) ** 2
        return int(round(magnitude)), (phase + int(round(shift))) & 0xFFFF
