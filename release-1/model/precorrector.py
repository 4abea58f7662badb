"""Precorrector reference model"""

import numpy as np

UNITY_GAIN = 0x8000
TABLE_SIZE = 512


def wrap16(value):
    return ((int(value) + 0x8000) & 0xFFFF) - 0x8000


def split_entry(entry):
    gain = (int(entry) >> 16) & 0xFFFF
    phase = wrap16(int(entry) & 0xFFFF)
    return gain, phase


def interpolate(entry_low, entry_high, fraction):
    """Gain and phase correction between two entries, fraction in 1/128."""
    gain_low, phase_low = split_entry(entry_low)
    gain_high, phase_high = split_entry(entry_high)
    gain = gain_low + (((gain_high - gain_low) * fraction + 64) >> 7)
    phase_step = wrap16(phase_high - phase_low)
    correction = wrap16(phase_low + ((phase_step * fraction + 64) >> 7))
    return gain, correction


def entries_for(magnitude):
    index = (int(magnitude) >> 7) & 0x1FF
    return index, min(index + 1, TABLE_SIZE - 1)


def correct(magnitude, phase, table, bypass=False):
    """One sample: returns (envelope, phase) as the RTL presents them."""
    magnitude = int(magnitude) & 0xFFFF
    if bypass:
        gain, correction = UNITY_GAIN, 0
    else:
        index, next_index = entries_for(magnitude)
        gain, correction = interpolate(table[index], table[next_index], magnitude & 0x7F)
    envelope = min((magnitude * gain + 0x4000) >> 15, 0xFFFF)
    phase_out = (int(phase) + correction) & 0xFFFFFF
    return envelope, phase_out


class SwapControl:
    """Active table choice, stepped once per clock edge."""

    def __init__(self):
        self.active_table = 0
        self.swap_pending = 0
        self.swap_done = 0

    def step(self, slot_start, cmd_swap, engine_busy):
        take = slot_start and self.swap_pending and not engine_busy
        self.swap_done = int(bool(take))
        if take:
            self.active_table ^= 1
        self.swap_pending = int(bool((self.swap_pending or cmd_swap) and not take))
        return self.active_table, self.swap_pending, self.swap_done


def unity_table():
    return np.full(TABLE_SIZE, UNITY_GAIN << 16, dtype=np.int64)


if __name__ == "__main__":
    table = unity_table()
    table[511] = (0x7000 << 16) | 0x0100
    table[510] = (0x7800 << 16) | 0xFF00
    print("unity at 1000:", correct(1000, 5, table))
    print("k = 511 at 65450:", correct(65450, 0, table))
    print("bypass at 65450:", correct(65450, 0, table, bypass=True))
