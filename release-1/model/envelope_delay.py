"""Envelope delay reference model"""

FULL_GAIN = 32768
DEPTH = 256


def interpolate(tap0, tap1, fraction):
    return tap0 + (((tap1 - tap0) * fraction + 32) >> 6)


def output_code(delayed, gain):
    gained = (delayed * gain + 16384) >> 15
    return min((gained + 8) >> 4, 4095)


def next_gain(gain, step, env_mute, hard_mute):
    if hard_mute:
        return 0
    if env_mute:
        return max(gain - step, 0)
    return min(gain + step, FULL_GAIN)


class EnvelopeDelay:
    """Slot-level model: one call per slot, in slot order from reset.

    offset is the slot cycle of in_valid (0 with slot_start). The multiplier
    takes a sample at the first slot boundary after it has been delayed, one
    slot later for offsets 4 to 7, and the code register takes the product at
    the boundary after that.
    """

    def __init__(self, offset):
        self.visible_after = 1 if offset <= 3 else 2
        self.written = []
        self.gain = 0
        self.arrivals = []
        self.latest = None
        self.operands = (0, False, 0)

    def delayed(self, sample, cfg_delay):
        whole = (cfg_delay >> 6) & 0xFF
        fraction = cfg_delay & 0x3F
        n = len(self.written)
        if n < DEPTH:
            return 0, False
        line = self.written + [sample]
        return interpolate(line[n - whole], line[n - whole - 1], fraction), True

    def slot(self, sample=None, cfg_delay=0, ramp_step=16, env_mute=False,
             hard_mute=False, bist=False):
        """Advance one slot; returns (code, env_at_zero) seen in this slot.

        The mute and BIST inputs are held from this slot's boundary to the
        next. The code is the one that envdac_data shows from this slot's
        clk_env edge.
        """
        if sample is not None and not bist:
            self.arrivals.append(self.delayed(sample, cfg_delay))
            self.written.append(sample)
        else:
            self.arrivals.append(None)

        if self.operands[1]:
            code = output_code(self.operands[0], self.operands[2])
        else:
            code = 0

        source = len(self.arrivals) - 1 - self.visible_after
        if source >= 0 and self.arrivals[source] is not None:
            self.latest = self.arrivals[source]
        value, valid = self.latest if self.latest is not None else (0, False)
        self.operands = (value, valid, self.gain)

        self.gain = next_gain(self.gain, ramp_step, env_mute, hard_mute)
        if bist:
            self.written = []
            self.latest = None
            self.arrivals = [None] * len(self.arrivals)
        return code, self.gain == 0
