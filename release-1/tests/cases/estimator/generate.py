#!/usr/bin/env python3
"""Estimator unit test vectors."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))
import estimator as model  # noqa: E402

# A case is a list of commands, one per line, as six hex fields: the
# operation and five arguments. Slots are 8 cycles with ref_valid in cycle
# 0 and fb_valid in cycle 2. Feedback stays at one slot in four, so every
# sample is finished before the next command can reach u_bins.
SLOT = 0x00
CONFIG = 0x01
ENABLE = 0x02
UPDATE_STREAM = 0x03
EXPECT_BIN = 0x04
EXPECT_BIN_LIVE = 0x05
EXPECT_TABLE = 0x06
SWAP = 0x07
BIST = 0x08
CLEAR = 0x09
CLEAR_LIVE = 0x0A
FILL = 0x0B
FEEDBACK_RESET = 0x0C
LOAD = 0x0D
HOST_WRITE = 0x0E
EXPECT_DROPPED = 0x0F
RESET = 0x10
REPEAT = 0x11
UPDATE = 0x12
UPDATE_HOST = 0x13
BIST_DURING_UPDATE = 0x14
IDLE = 0x15
EXPECT_MEMORY = 0x16
UPDATE_THEN_CLEAR = 0x17
CLEAR_THEN_UPDATE = 0x18
FEEDBACK_RESET_LIVE = 0x19
UPDATE_STREAM_IN_FLIGHT = 0x1A
DISABLE_LIVE = 0x1B
FILL_HOST = 0x1C
END = 0xFF

# slot flags
FEEDBACK = 1
NO_REFERENCE = 2
SECOND_FEEDBACK = 4
FEEDBACK_WITH_REFERENCE = 8

# slots from a clear request to the first feedback slot that is accumulated
CLEAR_SLOTS = 64
FILLER_GROUPS = 300


class Case:
    """A command list with the model that predicts it."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.model = model.Estimator()
        self.tables = [model.unity_table(), model.unity_table()]
        self.active = 0
        self.slot_count = 0

    def emit(self, code, *fields):
        fields = list(fields) + [0] * (5 - len(fields))
        self.lines.append(' '.join(f'{value & 0xFFFFFFFFFFFFFFFF:x}' for value in [code] + fields))

    # configuration and memories

    def reset(self):
        """Full reset: random bins are cleared, counts restart, the
        precorrector makes table 0 active."""
        self.emit(RESET)
        self.model.clear_bins()
        self.model.set_enable(False)
        self.model.reset_feedback()
        self.active = 0
        self.slot_count = 0

    def config(self, loop_delay, mu, min_count):
        self.emit(CONFIG, loop_delay, mu, min_count)
        self.model.loop_delay = loop_delay
        self.model.mu = mu
        self.model.min_count = min_count

    def enable(self, enabled):
        self.emit(ENABLE, int(enabled))
        self.model.set_enable(enabled)
        self.slot_count = 0

    def load(self, macro, entries):
        for index, value in enumerate(entries):
            self.emit(LOAD, macro, index, value)
            self.tables[macro][index] = value

    # stream

    def paired_reference(self):
        index = (self.model.samples - self.model.loop_delay) % model.REFERENCE_DEPTH
        return self.model.references[index]

    def slot(self, reference, feedback_of=None, swap=False, flags=0):
        """One slot. feedback_of maps the paired reference to the feedback
        sample, or is None for a slot without feedback."""
        if feedback_of is not None:
            flags |= FEEDBACK
        if swap:
            self.active ^= 1
        if flags & FEEDBACK_WITH_REFERENCE:
            feedback = feedback_of(self.paired_reference())
            self.model.cycle(reference=reference, feedback=feedback, swap=swap)
        else:
            self.model.cycle(reference=None if flags & NO_REFERENCE else reference, swap=swap)
            feedback = (0, 0)
            if flags & FEEDBACK:
                feedback = feedback_of(self.paired_reference())
                self.model.cycle(feedback=feedback)
            if flags & SECOND_FEEDBACK:
                self.model.cycle(feedback=feedback, busy=True)
        self.emit(SLOT, reference[0], reference[1], flags, feedback[0], feedback[1])
        self.slot_count += 1

    def disable_live(self, reference, feedback):
        """A slot whose feedback sample is still in flight when
        estimate_en falls."""
        self.emit(DISABLE_LIVE, reference[0], reference[1], feedback[0], feedback[1])
        self.model.cycle(reference=reference)
        self.model.set_enable(False)
        self.slot_count = 0

    def group(self, kept, feedback_of, others=None):
        """Four slots: the kept reference first, feedback in the second."""
        for position in range(4):
            if position == 0:
                reference = kept
            elif others is not None:
                reference = others
            else:
                reference = (int(self.rng.integers(0, 65536)), int(self.rng.integers(0, 65536)))
            self.slot(reference, feedback_of if position == 1 else None)

    def repeat(self, groups, reference, feedback):
        """Constant carrier: the same reference in every slot, feedback in
        the second slot of every group."""
        self.emit(REPEAT, groups, reference[0], reference[1], feedback[0], feedback[1])
        for _ in range(groups):
            for position in range(4):
                self.model.cycle(reference=reference)
                if position == 1:
                    self.model.cycle(feedback=feedback)
        self.slot_count += 4 * groups

    # expectations

    def expect_bin(self, index, live=False):
        word = self.model.read_bin(index)
        count, sum_a, sum_p = model.unpack_bin(word)
        self.emit(EXPECT_BIN_LIVE if live else EXPECT_BIN, index, count, sum_a & 0x3FFFFFF, sum_p & 0x3FFFFFF)

    def expect_table(self, window, index):
        macro = self.active ^ 1 if window == 0 else self.active
        self.emit(EXPECT_TABLE, window, index, self.tables[macro][index])

    def expect_shadow(self):
        for index in range(model.BINS):
            self.expect_table(0, index)

    # commands

    def update(self, host_traffic=False):
        cycles = self.model.walk_cycles()
        self.emit(UPDATE_HOST if host_traffic else UPDATE, 0 if host_traffic else cycles)
        self.tables[self.active ^ 1] = self.model.update(self.tables[self.active])

    def update_stream(self, reference, feedback, in_flight=False):
        """Update while a constant carrier keeps arriving. The testbench
        streams groups until the walk ends, all of them dropped. With
        in_flight the command follows the first group's feedback by a
        cycle, so that sample is dropped too."""
        cycles = self.model.walk_cycles()
        code = UPDATE_STREAM_IN_FLIGHT if in_flight else UPDATE_STREAM
        self.emit(code, reference[0], reference[1], feedback[0], feedback[1], cycles)
        self.tables[self.active ^ 1] = self.model.update(self.tables[self.active])
        self.model.walking = True
        for _ in range(FILLER_GROUPS):
            for position in range(4):
                self.model.cycle(reference=reference)
                if position == 1:
                    self.model.cycle(feedback=feedback)
        self.model.walking = False
        # The command falls in cycle 4 of the first group, or in cycle 11
        # with that group's sample in flight, and the walk is busy for
        # the given cycles after it. Feedback comes in cycle 10 of every
        # group.
        if in_flight:
            self.model.dropped = (cycles + 1) // 32 + 1
        else:
            self.model.dropped = (cycles - 6) // 32 + 1
        self.emit(EXPECT_DROPPED, self.model.dropped)

    def fill(self):
        self.emit(FILL, model.CYCLES_FILL)
        self.tables[self.active ^ 1] = model.unity_table()

    def swap(self, position=0):
        """The swap lands in the given cycle of the next slot, 0 being the
        cycle of its ref_valid."""
        self.emit(SWAP, position)

    def clear(self):
        self.emit(CLEAR)
        self.model.clear_bins()

    def clear_live(self, reference, feedback_of):
        """A slot whose feedback in cycle 0 misses the register's bin, with
        the clear request in cycle 4, while that sample is still being
        added, and a bin read in cycle 5. The stream goes on, and feedback
        in the next CLEAR_SLOTS slots is lost."""
        assert self.slot_count % 4 == 3
        assert model.bin_index(self.paired_reference()[0]) != self.model.result_bin
        self.emit(CLEAR_LIVE)
        self.slot(reference, feedback_of, flags=FEEDBACK_WITH_REFERENCE)
        self.model.clear_bins()
        self.model.clearing = True

    def bist(self, cycles):
        self.emit(BIST, cycles)
        self.model.bist()
        self.model.set_enable(self.model.enabled)
        self.slot_count = 0


def random_entry(rng):
    gain = int(rng.integers(0x6000, 0xA000))
    phase = int(rng.integers(0, 0x10000))
    return (gain << 16) | phase


def offset(da, dp):
    def feedback(reference):
        return (max(0, min(0xFFFF, reference[0] + da)), (reference[1] + dp) & 0xFFFF)
    return feedback


def case_forwarding():
    """Runs of one bin, alternating bins, random bins and clamped errors,
    with reads in mid-stream and a restart of the counts."""
    case = Case('forwarding', 11)
    case.reset()
    case.config(5, 64, 16)
    case.enable(True)
    rng = case.rng

    def random_feedback(reference):
        da = int(rng.integers(-300, 301))
        dp = int(rng.integers(-300, 301))
        return offset(da, dp)(reference)

    # runs of one bin, broken by single others
    for run in range(6):
        magnitude = int(rng.integers(0, 65536))
        for _ in range(int(rng.integers(3, 12))):
            jitter = int(rng.integers(-60, 61))
            case.group((max(0, min(65535, magnitude + jitter)), int(rng.integers(0, 65536))), random_feedback)
        case.group((int(rng.integers(0, 65536)), 0), random_feedback)
        if run % 2 == 1:
            case.expect_bin(model.bin_index(magnitude), live=True)
            case.group((magnitude, 0), random_feedback)
    # alternating bins
    pair = (20000, 20200)
    for index in range(24):
        case.group((pair[index % 2], int(rng.integers(0, 65536))), random_feedback)
        if index in (9, 16):
            case.expect_bin(model.bin_index(pair[0]), live=True)
    # bin edges, top bin and clamps
    edges = [0, 63, 64, 191, 192, 65407, 65408, 65450, 65535, 32767, 32768]
    for magnitude in edges:
        case.group((magnitude, 0x7FFF), offset(9000, -12000))
        case.group((magnitude, 0x8000), offset(-9000, 40000))
    # random bins
    for _ in range(80):
        case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), random_feedback)
    # feedback in the cycle of a kept reference reads after the write
    for _ in range(30):
        case.slot((int(rng.integers(0, 65536)), 0), random_feedback, flags=FEEDBACK_WITH_REFERENCE)
        for position in range(3):
            case.slot((int(rng.integers(0, 65536)), 0))
    # a second sample while the first is in flight is discarded
    for _ in range(10):
        case.slot((int(rng.integers(0, 65536)), 0))
        case.slot((int(rng.integers(0, 65536)), 0), random_feedback, flags=SECOND_FEEDBACK)
        case.slot((int(rng.integers(0, 65536)), 0))
        case.slot((int(rng.integers(0, 65536)), 0))
    # estimate_en falls with a sample in flight; the second samples above
    # ran the feedback count ahead, so restart first
    case.enable(False)
    case.enable(True)
    for _ in range(10):
        case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), random_feedback)
    case.disable_live((30000, 0), (31000, 0))
    case.enable(True)
    for _ in range(20):
        case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), random_feedback)
    # restart the counts
    case.enable(False)
    case.enable(True)
    for _ in range(20):
        case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), random_feedback)
    for index in range(model.BINS):
        case.expect_bin(index)
    case.emit(END)
    return case


def case_update():
    """One update on a compressive amplifier, then a hot bin dropped while
    a second walk runs."""
    case = Case('update', 12)
    rng = case.rng
    case.reset()
    case.config(12, 192, 6)
    active = [random_entry(rng) for _ in range(model.BINS)]
    case.load(0, active)
    case.load(1, [int(value) for value in rng.integers(0, 1 << 32, model.BINS, dtype=np.uint64)])
    case.enable(True)
    amplifier = model.CompressiveAmplifier()

    def through_amplifier(reference):
        envelope, phase = model.precorrect(reference[0], reference[1], case.tables[case.active])
        return amplifier(envelope, phase)

    for index in range(2400):
        magnitude = int(rng.integers(0, 48000)) if index % 50 else int(rng.integers(0, 64))
        case.group((magnitude, int(rng.integers(0, 65536))), through_amplifier)
    for index in (0, 1, 2, 150, 300, 374, 375, 376):
        case.expect_bin(index)
    case.update()
    case.expect_shadow()
    case.expect_bin(150)
    # a hot bin while the next walk runs
    carrier = (200 * 128 + 10, 0x1234)
    feedback = (carrier[0] - 37, (carrier[1] + 55) & 0xFFFF)
    case.repeat(300, carrier, feedback)
    case.expect_bin(200)
    case.update_stream(carrier, feedback)
    case.repeat(50, carrier, feedback)
    case.expect_bin(200)
    case.expect_shadow()
    # a walk that starts with a sample in flight, then one more
    case.repeat(20, carrier, feedback)
    case.update_stream(carrier, feedback, in_flight=True)
    case.repeat(30, carrier, feedback)
    case.expect_bin(200)
    case.expect_shadow()
    case.update_stream(carrier, feedback)
    case.expect_shadow()
    case.emit(END)
    return case


def case_saturation():
    """Counts stop at 4,095 with the largest sums, and the update handles
    the extremes of the gain step."""
    case = Case('saturation', 13)
    case.reset()
    case.config(3, 255, 1)
    table = [model.UNITY_ENTRY] * model.BINS
    table[511] = 0xF0000000
    case.load(0, table)
    case.enable(True)
    groups = 4200
    case.repeat(groups, (300 * 128, 0x0100), (300 * 128 + 20, 0x00F9))
    case.expect_bin(300)
    case.repeat(groups, (100 * 128, 0x0000), (100 * 128 + 20000, (0x0000 - 20000) & 0xFFFF))
    case.expect_bin(100)
    # gain steps just above 2^17 for bins 1 and 0, where only the limit of
    # 65,536 keeps the gain at zero
    case.repeat(40, (2 * 128, 0x4000), (2 * 128 + 9000, 0x4000 + 9000))
    case.repeat(400, (128, 0x4000), (128 + 300, 0x4000))
    case.repeat(400, (10, 0x4000), (80, 0x4000 - 3))
    case.repeat(40, (511 * 128, 0x0000), (511 * 128 - 9000, 0x0000))
    case.update()
    for index in (0, 1, 2, 100, 300, 511):
        case.expect_table(0, index)
        case.expect_bin(index)
    case.emit(END)
    return case


def case_swap():
    """Samples from before a swap are never applied after it, including one
    still being added when the swap lands."""
    case = Case('swap', 14)
    case.reset()
    case.config(24, 64, 4)
    case.load(0, [model.UNITY_ENTRY] * model.BINS)
    case.load(1, [model.UNITY_ENTRY] * model.BINS)
    case.enable(True)
    before = offset(50, 30)
    # the last sample before the swap pairs with the only bin-150
    # reference, so it needs a new bin and is still in flight at the swap
    groups = 62
    for group in range(groups - 1):
        magnitude = 150 * 128 if group == groups - 1 - 24 else 100 * 128
        case.group((magnitude, 0x2000), before)
        if group == groups - 4:
            case.expect_bin(100, live=True)
    case.slot((100 * 128, 0), None)
    case.swap(4)
    case.slot((100 * 128, 0), before)
    case.model.swap()
    case.active ^= 1
    after = offset(-40, 25)
    for position in range(4 * 50):
        reference = (200 * 128, 0x3000)
        case.slot(reference, after if position % 4 == 1 else None)
    for index in (100, 150, 200):
        case.expect_bin(index)
    case.update()
    case.expect_shadow()
    # the last sample before this swap is forwarded, so the register is
    # valid when the swap lands
    for _ in range(40):
        case.group((250 * 128, 0x1000), after)
    case.swap()
    for position in range(4 * 40):
        reference = (260 * 128, 0x3000)
        case.slot(reference, before if position % 4 == 1 else None, swap=(position == 0))
    for index in (200, 250, 260):
        case.expect_bin(index)
    case.update()
    case.expect_shadow()
    case.emit(END)
    return case


def case_bist():
    """BIST stops all traffic, abandons a walk, and clears the bins after."""
    case = Case('bist', 15)
    case.reset()
    case.config(6, 64, 2)
    case.load(0, [model.UNITY_ENTRY] * model.BINS)
    case.enable(True)
    rng = case.rng
    for _ in range(100):
        case.group((int(rng.integers(0, 65536)), 0), offset(11, -5))
    case.repeat(20, (400 * 128, 0), (400 * 128, 0))
    case.update_stream((400 * 128, 0), (400 * 128 - 5, 3))
    case.bist(3000)
    case.emit(EXPECT_DROPPED, case.model.dropped)
    for index in range(model.BINS):
        case.expect_bin(index)
    for _ in range(40):
        case.group((300 * 128, 0), offset(11, -5))
    case.expect_bin(300)
    case.emit(BIST_DURING_UPDATE, 200, 2500)
    case.model.bist()
    case.model.set_enable(True)
    case.slot_count = 0
    for index in (0, 300, 511):
        case.expect_bin(index)
    for _ in range(40):
        case.group((300 * 128, 0), offset(-7, 9))
    case.expect_bin(300)
    case.emit(END)
    return case


def case_clear():
    """A clear in mid-stream, a clear during a walk and a walk during a
    clear."""
    case = Case('clear', 16)
    case.reset()
    case.config(4, 64, 2)
    table = [random_entry(case.rng) for _ in range(model.BINS)]
    case.load(0, table)
    case.enable(True)
    rng = case.rng

    def stream(groups):
        for _ in range(groups):
            case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), offset(15, -9))

    stream(60)
    case.slot((5000, 0), None)
    case.slot((5000, 0), offset(15, -9))
    case.slot((5000, 0), None)
    case.clear_live((6000, 0), offset(15, -9))
    case.expect_bin(model.bin_index(5000), live=True)
    for remaining in range(CLEAR_SLOTS, 0, -1):
        position = case.slot_count % 4
        case.slot((6000, 0), offset(15, -9) if position == 1 else None)
    case.model.clearing = False
    stream(40)
    for index in range(model.BINS):
        case.expect_bin(index)
    # a clear during a walk waits for it
    case.emit(UPDATE_THEN_CLEAR, 100)
    case.tables[case.active ^ 1] = case.model.update(case.tables[case.active])
    case.model.clear_bins()
    case.expect_shadow()
    for index in (0, 45, 300):
        case.expect_bin(index)
    # a walk during a clear finds the bins empty
    stream(60)
    case.emit(CLEAR_THEN_UPDATE, 100)
    case.model.clear_bins()
    case.tables[case.active ^ 1] = case.model.update(case.tables[case.active])
    case.expect_shadow()
    case.emit(END)
    return case


def case_resets():
    """Each reset alone in mid-traffic, and accesses in the first cycle
    after each reset."""
    case = Case('resets', 17)
    case.reset()
    case.config(7, 64, 2)
    case.enable(True)
    rng = case.rng
    for _ in range(30):
        case.group((40000, int(rng.integers(0, 65536))), offset(-3, 4))
    case.expect_bin(model.bin_index(40000))
    # feedback reset just after a sample arrives
    case.slot((40000, 0), None)
    case.emit(FEEDBACK_RESET_LIVE, 40000, 0, 40000 - 3, 4)
    case.model.cycle(reference=(40000, 0))
    case.model.reset_feedback()
    case.slot_count = 0
    for _ in range(30):
        case.group((30000, int(rng.integers(0, 65536))), offset(-3, 4))
    case.expect_bin(model.bin_index(40000))
    case.expect_bin(model.bin_index(30000))
    case.emit(FEEDBACK_RESET, 5)
    case.model.reset_feedback()
    case.slot_count = 0
    for _ in range(20):
        case.group((30000, int(rng.integers(0, 65536))), offset(-3, 4))
    case.expect_bin(model.bin_index(30000))
    case.emit(EXPECT_DROPPED, 0)
    # chip reset with a sample in flight
    for _ in range(3):
        case.group((30000, 0), offset(-3, 4))
    case.slot((20000, 0), None)
    case.slot((20000, 0), offset(-3, 4))
    case.reset()
    for index in (0, model.bin_index(20000), model.bin_index(30000), model.bin_index(40000), 511):
        case.expect_bin(index)
    case.config(7, 64, 2)
    case.enable(True)
    for _ in range(20):
        case.group((20000, int(rng.integers(0, 65536))), offset(5, -6))
    case.expect_bin(model.bin_index(20000))
    case.expect_bin(model.bin_index(30000))
    case.emit(END)
    return case


def case_windows():
    """Fill, window writes, a refused write to the active window, and a walk
    under heavy window traffic."""
    case = Case('windows', 18)
    rng = case.rng
    case.reset()
    case.config(5, 100, 3)
    active = [random_entry(rng) for _ in range(model.BINS)]
    case.load(0, active)
    case.load(1, [int(value) for value in rng.integers(0, 1 << 32, model.BINS, dtype=np.uint64)])
    case.fill()
    for index in (0, 1, 255, 511):
        case.expect_table(0, index)
        case.expect_table(1, index)
    for index in (3, 77, 510):
        value = random_entry(rng)
        case.emit(HOST_WRITE, index, value)
        case.tables[1][index] = value
        case.expect_table(0, index)
    case.emit(HOST_WRITE, 0x200 | 77, 0x12345678)
    case.emit(EXPECT_MEMORY, 0, 77, case.tables[0][77])
    case.enable(True)
    for _ in range(600):
        case.group((int(rng.integers(0, 65536)), int(rng.integers(0, 65536))), offset(-25, 14))
    case.update(host_traffic=True)
    case.expect_shadow()
    case.emit(EXPECT_DROPPED, 0)
    case.emit(FILL_HOST)
    case.tables[case.active ^ 1] = model.unity_table()
    case.expect_shadow()
    case.emit(END)
    return case


def case_delay():
    """Loop delays 0 and 255, a reference one beyond the memory, and the
    limits of the count difference."""
    case = Case('delay', 19)
    rng = case.rng
    case.reset()

    def stream(groups, magnitude, feedback_of):
        for _ in range(groups):
            case.group((magnitude + int(rng.integers(-40, 41)), int(rng.integers(0, 65536))), feedback_of)

    # delay 0 pairs with the reference of the same group
    case.config(0, 64, 2)
    case.enable(True)
    stream(30, 10000, offset(21, -13))
    case.expect_bin(model.bin_index(10000))
    # delay 255: each sample pairs with the reference written 256 before
    case.enable(False)
    case.config(255, 64, 2)
    case.enable(True)
    for group in range(300):
        case.group((20000 if group < 45 else 30000, int(rng.integers(0, 65536))), offset(-17, 8))
    case.expect_bin(model.bin_index(20000))
    case.expect_bin(model.bin_index(30000))
    # one extra reference first puts every pairing one beyond the memory
    case.enable(False)
    case.enable(True)
    case.slot((40000, 0), None)
    case.slot((40000, 0), None)
    case.slot((40000, 0), None)
    case.slot((40000, 0), None)
    for _ in range(300):
        case.group((40000, int(rng.integers(0, 65536))), offset(-17, 8))
    case.expect_bin(model.bin_index(40000))
    # references alone saturate the difference, then nothing pairs
    case.enable(False)
    case.config(10, 64, 2)
    case.enable(True)
    for _ in range(1025):
        for position in range(4):
            case.slot((50000, 0), None)
    stream(40, 50000, offset(3, 3))
    case.expect_bin(model.bin_index(50000))
    # feedback alone saturates it the other way
    case.enable(False)
    case.enable(True)
    for _ in range(1025):
        case.emit(SLOT, 0, 0, FEEDBACK | NO_REFERENCE, 5, 5)
        case.model.cycle(feedback=(5, 5))
        for position in range(3):
            case.emit(SLOT, 0, 0, NO_REFERENCE, 0, 0)
    stream(40, 60000, offset(3, 3))
    case.expect_bin(model.bin_index(60000))
    case.emit(END)
    return case


CASES = [case_forwarding, case_update, case_saturation, case_swap, case_bist,
         case_clear, case_resets, case_windows, case_delay]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=HERE)
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        path = os.path.join(arguments.out, case.name + '.txt')
        with open(path, 'w') as handle:
            handle.write(f'# generated by tests/cases/estimator/generate.py from model/estimator.py, case {case.name}\n')
            handle.write('\n'.join(case.lines) + '\n')
        print(f'{case.name}: {len(case.lines)} commands', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
