"""Baseband link receiver and FIFO, cycle model."""


class LinkReceiver:
    """One bb_clk edge per call to step()."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.shift_i = 0
        self.shift_q = 0
        self.done = False
        self.overflow = False

    def outputs(self, wr_full):
        """wr_en, wr_data and overflow in the current cycle."""
        wr_en = self.done and not wr_full
        wr_data = (self.shift_i << 16) | self.shift_q
        return wr_en, wr_data, self.overflow

    def step(self, rst_n, frame, bit_i, bit_q, wr_full):
        if not rst_n:
            self.reset()
            return

        # sticky overflow on a word offered while full
        if self.done and wr_full:
            self.overflow = True

        # start, continue or ignore
        shift = frame or self.count != 0
        self.done = (not frame) and self.count == 15
        if frame:
            self.count = 1
        elif self.count == 15:
            self.count = 0
        elif self.count != 0:
            self.count += 1
        if shift:
            self.shift_i = ((self.shift_i << 1) | bit_i) & 0xFFFF
            self.shift_q = ((self.shift_q << 1) | bit_q) & 0xFFFF


def frame_bits(i, q):
    """Line values for one frame, MSB first: list of (frame, bit_i, bit_q)."""
    i &= 0xFFFF
    q &= 0xFFFF
    return [(int(n == 0), (i >> (15 - n)) & 1, (q >> (15 - n)) & 1) for n in range(16)]


class FifoModel:
    """Order and capacity of async_fifo, without the crossing delay."""

    def __init__(self, depth_log2):
        self.depth = 1 << depth_log2
        self.words = []

    def full(self):
        return len(self.words) == self.depth

    def write(self, word):
        if self.full():
            return False
        self.words.append(word)
        return True

    def read(self):
        if not self.words:
            return None
        return self.words.pop(0)
