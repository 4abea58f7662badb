"""Feedback demodulator, bit-exact model"""

import argparse

import numpy as np

from rect_to_polar import rect_to_polar
from rf_synth import sine

ADC_RATE = 50e6
DECIMATION = 16
OUTPUT_RATE = ADC_RATE / DECIMATION

PRODUCT_ROUND = 1 << 10
PRODUCT_SHIFT = 11

# pruned CIC: register widths and the bits dropped on the way into each stage
INTEGRATOR_WIDTHS = (32, 29, 26, 23)
INTEGRATOR_SHIFTS = (0, 3, 3, 3)
COMB_WIDTHS = (22, 21, 20, 19)
COMB_SHIFTS = (1, 1, 1, 1)
CIC_ROUND = 1 << 2
CIC_SHIFT = 3

TAPS = (324, 1523, 3845, 6781, 9398, 10901, 10901, 9398, 6781, 3845, 1523, 324)
TAP_ROUND = 1 << 14
TAP_SHIFT = 15
IQ_LIMIT = 32767
MAGNITUDE_LIMIT = 65535


def wrap(value, bits):
    """Two's complement value of the low bits, element by element."""
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


def angles(count, carrier_w, fb_phase):
    """Demodulator angle of each popped sample, counted from reset."""
    nco = (np.arange(count, dtype=np.int64) * ((2 * int(carrier_w)) & 0xFFFFFFFF)) & 0xFFFFFFFF
    return ((nco >> 16) + int(fb_phase)) & 0xFFFF


def mix(codes, angle):
    """CIC inputs for I and Q: the product with the sine magnitude, rounded, then signed."""
    codes = np.asarray(codes, dtype=np.int64)
    results = []
    for offset in (0x4000, 0x8000):
        local = sine(angle + offset)
        rounded = (codes * np.abs(local) + PRODUCT_ROUND) >> PRODUCT_SHIFT
        results.append(np.where(local < 0, -rounded, rounded))
    return results


def cic(values):
    """Decimated and rounded CIC output of one channel, one per 16 inputs."""
    stage_input = np.asarray(values, dtype=np.int64)
    previous = None
    for width, shift in zip(INTEGRATOR_WIDTHS, INTEGRATOR_SHIFTS):
        if previous is not None:
            # each stage adds the value the stage before held until this sample
            stage_input = np.concatenate(([0], previous[:-1])) >> shift
        previous = wrap(np.cumsum(stage_input), width)
    taken = previous[DECIMATION - 1::DECIMATION]
    for width, shift in zip(COMB_WIDTHS, COMB_SHIFTS):
        taken = taken >> shift
        taken = wrap(taken - np.concatenate(([0], taken[:-1])), width)
    return (taken + CIC_ROUND) >> CIC_SHIFT


def image_filter(values):
    total = np.convolve(np.asarray(values, dtype=np.int64), np.array(TAPS, dtype=np.int64))
    total = total[:len(values)]
    return np.clip((total + TAP_ROUND) >> TAP_SHIFT, -IQ_LIMIT, IQ_LIMIT)


def polar(i, q, stages):
    magnitude, phase = rect_to_polar(i, q, stages)
    return np.minimum(2 * magnitude, MAGNITUDE_LIMIT), phase


def demodulate(codes, runs, carrier_w, fb_phase, stages=16, filtered=True):
    """Outputs of one stretch between resets.

    codes and runs give every popped sample and the run level at its pop.
    Returns the I and Q into the polar converter, out_mag and out_phase.
    """
    codes = np.asarray(codes, dtype=np.int64)
    runs = np.asarray(runs, dtype=bool)
    angle = angles(len(codes), carrier_w, fb_phase)

    # drop the samples popped while run is low, after their angle is taken
    mixed_i, mixed_q = mix(codes[runs], angle[runs])
    cic_i = cic(mixed_i)
    cic_q = cic(mixed_q)
    if filtered:
        i = image_filter(cic_i)
        q = image_filter(cic_q)
    else:
        i = np.clip(2 * cic_i, -IQ_LIMIT, IQ_LIMIT)
        q = np.clip(2 * cic_q, -IQ_LIMIT, IQ_LIMIT)
    magnitude, phase = polar(i, q, stages)
    return i, q, magnitude, phase


def carrier_word(frequency):
    return int(round(frequency / 100e6 * 2 ** 32)) & 0xFFFFFFFF


def adc_tone(count, carrier_w, amplitude, phase):
    """ADC codes of a carrier at the NCO frequency, phase in 2^-16 of a turn."""
    step = ((2 * carrier_w) & 0xFFFFFFFF) / 2 ** 32
    turns = np.arange(count) * step + np.asarray(phase, dtype=float) / 65536
    codes = np.round(np.asarray(amplitude, dtype=float) * np.cos(2 * np.pi * turns))
    return np.clip(codes, -8192, 8191).astype(np.int64)


def cic_response(frequency):
    f = np.asarray(frequency, dtype=float)
    numerator = np.sin(np.pi * f * DECIMATION / ADC_RATE)
    denominator = DECIMATION * np.sin(np.pi * f / ADC_RATE)
    safe = np.where(np.abs(denominator) < 1e-15, 1.0, denominator)
    return np.abs(np.where(np.abs(denominator) < 1e-15, 1.0, numerator / safe)) ** 4


def filter_response(frequency, taps=TAPS):
    taps = np.asarray(taps, dtype=float)
    taps = taps / taps.sum()
    n = np.arange(len(taps))
    turns = np.outer(np.asarray(frequency, dtype=float), n) / OUTPUT_RATE
    return np.abs(np.exp(-2j * np.pi * turns) @ taps)


def folded(frequency):
    """Frequency after decimation to 3.125 MS/s."""
    f = np.mod(np.asarray(frequency, dtype=float), OUTPUT_RATE)
    return np.minimum(f, OUTPUT_RATE - f)


def image_band():
    """Images of every medium-wave carrier with their +-20 kHz band."""
    carriers = np.linspace(531e3, 1710e3, 2000)
    offsets = np.linspace(-20e3, 20e3, 21)
    return (2 * carriers[:, None] + offsets[None, :]).ravel()


def image_rejection(frequency, taps=TAPS):
    """Image level after the CIC and the filter, dB against the wanted signal."""
    total = cic_response(frequency) * filter_response(folded(frequency), taps)
    return 20 * np.log10(np.maximum(total, 1e-12))


def design_taps(count=12, passband_weight=0.01, iterations=1000):
    """Linear-phase taps with the least worst image level, by Lawson's reweighting."""
    images = image_band()
    passband = np.linspace(0, 20e3, 21)
    half = (count + 1) // 2

    def basis(frequency):
        k = np.arange(half) + 0.5
        return 2 * np.cos(2 * np.pi * np.outer(frequency, k) / OUTPUT_RATE)

    stop = basis(folded(images)) * cic_response(images)[:, None]
    rows = np.vstack([stop, basis(passband) * passband_weight])
    target = np.concatenate([np.zeros(len(images)), np.ones(len(passband)) * passband_weight])

    # hold unity gain at DC and fit the rest
    dc = basis(np.array([0.0]))[0]
    particular = dc / np.dot(dc, dc)
    space, _ = np.linalg.qr(np.column_stack([dc, np.eye(half)[:, :half - 1]]))
    space = space[:, 1:]
    weight = np.ones(len(target)) / len(target)
    best = None
    for _ in range(iterations):
        root = np.sqrt(weight)
        free, *_ = np.linalg.lstsq((rows @ space) * root[:, None],
                                   (target - rows @ particular) * root, rcond=None)
        half_taps = particular + space @ free
        error = np.abs(rows @ half_taps - target)
        if best is None or error.max() < best[0]:
            best = (error.max(), half_taps)
        weight = weight * error
        weight /= weight.sum()
    taps = np.concatenate([best[1][::-1], best[1]])

    # scale to the gain of 16,384 / 8,191 in 2^-15 and keep the sum exact
    total = 2 * (1 << TAP_SHIFT) * 8192 // 8191
    scaled = np.round(taps * total / taps.sum()).astype(np.int64)[:half]
    scaled[-1] += total // 2 - scaled.sum()
    return tuple(int(tap) for tap in np.concatenate([scaled, scaled[::-1]]))


def ripple(frequency, amplitude=4000, phase=12000, filtered=True, outputs=400):
    """Spread of out_mag and out_phase on a steady carrier, after settling."""
    carrier_w = carrier_word(frequency)
    count = DECIMATION * outputs
    codes = adc_tone(count, carrier_w, amplitude, phase)
    _, _, magnitude, out_phase = demodulate(codes, np.ones(count, dtype=bool), carrier_w, 0,
                                            filtered=filtered)
    magnitude = magnitude[40:]
    out_phase = out_phase[40:]
    step = ((out_phase - phase + 32768) % 65536) - 32768
    return magnitude.min(), magnitude.max(), step.min(), step.max()


def report():
    images = image_band()
    rejection = image_rejection(images)
    print(f"taps {TAPS}, sum {sum(TAPS)}")
    print(f"image rejection, worst over 1.042 to 3.440 MHz: {-rejection.max():.1f} dB")
    for frequency in (1.042e6, 1.06e6, 1.08e6):
        cic_only = -20 * np.log10(cic_response(frequency))
        total = -image_rejection(np.array([frequency]))[0]
        print(f"image at {frequency / 1e6:.3f} MHz: CIC {cic_only:.1f} dB, "
              f"CIC and filter {total:.1f} dB")
    for frequency in (10e3, 20e3):
        droop = 20 * np.log10(filter_response(np.array([frequency]))[0])
        print(f"filter droop at {frequency / 1e3:.0f} kHz: {droop:.4f} dB")
    print("steady carrier, amplitude 4000 codes (out_mag 32000), phase 12000:")
    for frequency in (540e3, 1000e3, 1600e3):
        for filtered in (True, False):
            low, high, phase_low, phase_high = ripple(frequency, filtered=filtered)
            label = "with filter   " if filtered else "without filter"
            print(f"  {frequency / 1e3:6.0f} kHz {label}: out_mag {low} to {high}, "
                  f"phase error {phase_low} to {phase_high} LSB")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="store_true", help="derive the filter taps")
    options = parser.parse_args()
    if options.design:
        print(design_taps())
    else:
        report()
