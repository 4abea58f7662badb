"""Phase unwrap and polar low-pass filter, bit-exact model."""

TAPS = [9113, 2211, -937, -504]
CENTRE_TAP = 32768 - 2 * sum(TAPS)
LENGTH = 2 * len(TAPS) + 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class PhaseUnwrap:
    def __init__(self):
        self.phase = 0

    def step(self, phase):
        """16-bit phase in, 24-bit unwrapped phase out."""
        difference = signed(phase - self.phase, 16)
        self.phase = (self.phase + difference) & 0xFFFFFF
        return self.phase


class PolarFilter:
    """One call per sample; the output belongs to the sample four calls back."""

    def __init__(self):
        self.mag = [0] * LENGTH
        self.phase = [0] * LENGTH

    def step(self, mag, phase):
        self.mag = [mag] + self.mag[:-1]
        self.phase = [phase] + self.phase[:-1]
        centre = len(TAPS)

        # magnitude, differences to twice the centre
        total = (self.mag[centre] << 15) + (1 << 14)
        for j, tap in enumerate(TAPS, start=1):
            pair = self.mag[centre - j] + self.mag[centre + j] - 2 * self.mag[centre]
            assert -(1 << 17) <= pair < (1 << 17)
            total += tap * pair
        out_mag = max(0, min(65535, total >> 15))

        # unwrapped phase, differences to the centre modulo 2^24
        total = (self.phase[centre] << 15) + (1 << 14)
        for j, tap in enumerate(TAPS, start=1):
            pair = (signed(self.phase[centre - j] - self.phase[centre], 24)
                    + signed(self.phase[centre + j] - self.phase[centre], 24))
            assert -(1 << 18) <= pair < (1 << 18)
            total += tap * pair
        out_phase = (total >> 15) & 0xFFFFFF
        return out_mag, out_phase


def response():
    import numpy as np

    taps = np.array(TAPS[::-1] + [CENTRE_TAP] + TAPS) / 32768.0
    rate = 12.5e6
    freq = np.linspace(0, rate / 2, 12501)
    gain = np.abs(np.exp(-2j * np.pi * np.outer(freq, np.arange(LENGTH)) / rate) @ taps)
    level = 20 * np.log10(np.maximum(gain, 1e-12))
    for point in (0.5e6, 1e6, 2e6):
        print("gain at %.1f MHz: %.3f dB" % (point / 1e6, level[np.argmin(np.abs(freq - point))]))
    edge = freq[np.argmin(np.abs(level + 3))]
    print("-3 dB at %.2f MHz" % (edge / 1e6))
    print("worst gain from 4.5 MHz: %.1f dB" % level[freq >= 4.5e6].max())
    print("worst gain from 5.0 MHz: %.1f dB" % level[freq >= 5.0e6].max())


if __name__ == "__main__":
    response()
