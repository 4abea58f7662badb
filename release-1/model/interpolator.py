"""Interpolator with rate-tracking loop, bit-exact model, one call per sample slot."""

HB1_TAPS = [20197, -5163, 1761, -481, 70]
HB2_TAPS = [19978, -4669, 1275, -200]
STEP_MAX = 1 << 29
IDLE_SLOTS = 15
DEFAULT_STEP = 0x10624DD3


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def fits20(value):
    return -(1 << 19) <= value < (1 << 19)


def half_band_odd(history, taps):
    """Odd phase of a half-band x2 interpolator over a history, newest first."""
    centre = len(taps)
    total = 0
    for j, tap in enumerate(taps):
        total += tap * (history[centre - 1 - j] + history[centre + j])
    assert -(1 << 31) <= total + (1 << 14) < (1 << 31)
    return sat16((total + (1 << 14)) >> 15)


def farrow(history, mu):
    """Cubic (Catmull-Rom) interpolation between history[2] and history[1]."""
    x2, x1, x0, xm = history
    d1 = x1 - xm
    d2 = 2 * xm - 5 * x0 + 4 * x1 - x2
    d3 = -xm + 3 * x0 - 3 * x1 + x2
    t = d3
    t = d2 + ((t * mu) >> 16)
    assert fits20(t)
    t = d1 + ((t * mu) >> 16)
    assert fits20(t)
    y2 = 2 * x0 + ((t * mu) >> 16)
    assert fits20(y2)
    return sat16((y2 + 1) >> 1)


class Config:
    def __init__(self, step=DEFAULT_STEP, loop_en=False, kp=4, ki=10, fill_target=8):
        self.step = step
        self.loop_en = loop_en
        self.kp = kp
        self.ki = ki
        self.fill_target = fill_target


class Fifo:
    """Read side as the interpolator sees it: a list of words, None for empty."""

    def __init__(self, entries=None):
        self.entries = list(entries or [])

    def empty(self):
        return not self.entries or self.entries[0] is None

    def pop(self):
        return self.entries.pop(0)

    def fill(self):
        count = 0
        for entry in self.entries:
            if entry is None:
                break
            count += 1
        return min(count, 16)


class Interpolator:
    def __init__(self):
        self.running = False
        self.idle = 0
        self.acc = 0
        self.phase = 3
        self.integ = 0
        self.step_now = DEFAULT_STEP
        self.hb1 = [(0, 0)] * 10
        self.hb2 = [(0, 0)] * 8
        self.history = [(0, 0)] * 4
        self.ahead = (0, 0)

    # one 800 kS/s sample ahead of the resampler
    def prepare(self, fifo, flush=False):
        underflow = False
        taken = False
        index = (self.phase + 1) & 3
        if index == 0:
            if flush:
                word = (0, 0)
            elif fifo.empty():
                if fifo.entries:
                    fifo.pop()
                word = (0, 0)
                underflow = True
            else:
                raw = fifo.pop()
                word = (signed16(raw >> 16), signed16(raw))
                taken = True
            self.hb1 = [word] + self.hb1[:-1]
            self.hb2 = [self.hb1[5]] + self.hb2[:-1]
            self.ahead = self.hb2[4]
        elif index == 2:
            odd = tuple(half_band_odd([h[c] for h in self.hb1], HB1_TAPS) for c in (0, 1))
            self.hb2 = [odd] + self.hb2[:-1]
            self.ahead = self.hb2[4]
        else:
            self.ahead = tuple(half_band_odd([h[c] for h in self.hb2], HB2_TAPS) for c in (0, 1))
        self.phase = index
        return underflow, taken

    def slot(self, run, cfg, fifo):
        """Returns out_i, out_q, underflow, sample_taken, step_now for one slot."""
        underflow = False
        taken = False
        fill_before = fifo.fill()
        start = False

        # run control at the slot boundary
        if self.running and not run:
            self.running = False
            self.idle = 0
        elif not self.running and run and self.idle >= IDLE_SLOTS and fill_before >= cfg.fill_target:
            self.running = True
            start = True

        if not self.running:
            # shift zeros through every history
            self.history = [self.ahead] + self.history[:-1]
            self.phase = 3
            self.prepare(fifo, flush=True)
            self.phase = 3
            self.acc = 0
            self.integ = 0
            self.idle = min(self.idle + 1, IDLE_SLOTS)
            self.step_now = min(cfg.step, STEP_MAX)
            return 0, 0, False, False, self.step_now

        # advance the resampler, consume on a wrap
        total = self.acc + self.step_now
        self.acc = total & 0xFFFFFFFF
        wrap = total >> 32
        if wrap:
            self.history = [self.ahead] + self.history[:-1]
        if start or wrap:
            underflow, taken = self.prepare(fifo)

        mu = self.acc >> 16
        out_i = farrow([h[0] for h in self.history], mu)
        out_q = farrow([h[1] for h in self.history], mu)

        # rate loop on fill and resampler position
        if cfg.loop_en:
            position = (self.phase << 6) | (self.acc >> 26)
            error = ((fifo.fill() - cfg.fill_target) << 8) - position
            self.integ += error << (15 - cfg.ki)
            self.integ = max(-(1 << 31), min((1 << 31) - 1, self.integ))
            trim = (error << (16 - cfg.kp)) + (self.integ >> 8)
        else:
            self.integ = 0
            trim = 0
        self.step_now = max(0, min(STEP_MAX, cfg.step + trim))
        return out_i, out_q, underflow, taken, self.step_now


def half_band_response(taps, rate, passband, stopband):
    """Worst passband deviation and stopband level in dB, quantized taps."""
    import numpy as np

    centre = 2 * len(taps) - 1
    impulse = np.zeros(2 * centre + 1)
    impulse[centre] = 1.0
    for j, tap in enumerate(taps):
        impulse[centre + 2 * j + 1] = tap / 32768.0
        impulse[centre - 2 * j - 1] = tap / 32768.0
    freq = np.linspace(0, rate / 2, 8001)
    gain = np.abs(np.exp(-2j * np.pi * np.outer(freq, np.arange(len(impulse))) / rate) @ impulse) / 2
    ripple = np.max(np.abs(gain[freq <= passband] - 1))
    stop = np.max(gain[freq >= stopband])
    return 20 * np.log10(ripple), 20 * np.log10(stop)


def farrow_response(freq_ratio):
    """Gain in dB of the cubic kernel at a frequency relative to its input rate."""
    import numpy as np

    t = np.linspace(-2, 2, 40001)
    a = np.abs(t)
    kernel = np.where(a < 1, 1.5 * a ** 3 - 2.5 * a ** 2 + 1,
                      np.where(a < 2, -0.5 * a ** 3 + 2.5 * a ** 2 - 4 * a + 2, 0))
    gain = np.abs(np.sum(kernel * np.exp(-2j * np.pi * freq_ratio * t)) * (t[1] - t[0]))
    return 20 * np.log10(gain)


def loop_run(offset, kp, ki, target=8, milliseconds=60):
    """Rate loop against an ideal source offset by a fraction; fill and step figures."""
    cfg = Config(loop_en=True, kp=kp, ki=ki, fill_target=target)
    fifo = Fifo([0] * target)
    interp = Interpolator()
    interp.idle = IDLE_SLOTS
    slots = int(milliseconds * 1e-3 * 12.5e6)
    period = 62.5 / (1 + offset)
    next_word = 0.0
    fills = []
    steps = []
    lost = 0
    underflows = 0
    for slot in range(slots):
        while next_word <= slot:
            if fifo.fill() < 16:
                fifo.entries.append(0)
            else:
                lost += 1
            next_word += period
        _, _, underflow, _, step = interp.slot(True, cfg, fifo)
        underflows += underflow
        fills.append(fifo.fill())
        steps.append(step)
    settled = slots // 2
    mean_step = sum(steps[settled:]) / (slots - settled)
    return {
        "fill": (min(fills), max(fills)),
        "settled fill": (min(fills[settled:]), max(fills[settled:])),
        "underflows": underflows,
        "overflows": lost,
        "mean step": mean_step / DEFAULT_STEP - 1,
        "ripple": (max(steps[settled:]) - min(steps[settled:])) / DEFAULT_STEP,
    }


def main():
    import sys

    mode = sys.argv[1] if len(sys.argv) > 1 else "response"
    if mode == "response":
        print("half-band 1 at 400 kS/s, 40 kHz / 160 kHz: ripple %.1f dB, stopband %.1f dB"
              % half_band_response(HB1_TAPS, 400e3, 40e3, 160e3))
        print("half-band 2 at 800 kS/s, 40 kHz / 360 kHz: ripple %.1f dB, stopband %.1f dB"
              % half_band_response(HB2_TAPS, 800e3, 40e3, 360e3))
        for freq in (40e3, 760e3, 840e3, 1560e3, 1640e3):
            print("cubic resampler at %.0f kHz: %.1f dB" % (freq / 1e3, farrow_response(freq / 800e3)))
    elif mode == "loop":
        for offset, kp, ki in ((0.005, 4, 10), (-0.005, 4, 10), (0.0001, 7, 15), (-0.0001, 7, 15)):
            result = loop_run(offset, kp, ki)
            print(f"offset {offset:+.4f}, kp {kp}, ki {ki}: fill {result['fill']}, settled {result['settled fill']}, "
                  f"underflows {result['underflows']}, overflows {result['overflows']}, "
                  f"mean step {result['mean step']:+.5f}, step ripple {100 * result['ripple']:.3f}%")


if __name__ == "__main__":
    main()
