"""Argentite-EXC chain model, built from the unit models"""

import envelope_delay
import interpolator
import polar_filter
import precorrector
import rf_synth
from rect_to_polar import rect_to_polar

UNITY_ENTRY = 0x80000000
SLOT_CYCLES = 8

# RECT_TO_POLAR_STAGES of the core, chosen at the first full synthesis
STAGES = 13


def sine_segments():
    """Base and slope of each coarse sine segment, as the RF synthesizer holds them."""
    return [int(b) for b in rf_synth.BASES], [int(s) for s in rf_synth.SLOPES]


def unity_table():
    return [UNITY_ENTRY] * precorrector.TABLE_SIZE


def forward(words, slots, table=None, correct=False, step=interpolator.DEFAULT_STEP, stages=STAGES):
    """Interpolator, filter and precorrector outputs for each slot from the interpolator's start.

    words are the link words in order, I in [31:16] and Q in [15:0]. The
    rate loop is off, so the sequence does not depend on when the words
    arrive, as long as the FIFO never runs dry. Slot 0 is the first slot in
    which the interpolator runs.
    """
    table = table or unity_table()
    cfg = interpolator.Config(step=step)
    fifo = interpolator.Fifo(list(words))
    interp = interpolator.Interpolator()
    interp.idle = interpolator.IDLE_SLOTS
    unwrap = polar_filter.PhaseUnwrap()
    smooth = polar_filter.PolarFilter()
    outputs = []
    for _ in range(slots):
        out_i, out_q, underflow, _, _ = interp.slot(True, cfg, fifo)
        if underflow:
            raise ValueError("the word list ran dry")
        magnitude, phase = rect_to_polar(out_i, out_q, stages)
        unwrapped = unwrap.step(int(phase))
        filtered_mag, filtered_phase = smooth.step(int(magnitude), unwrapped)
        envelope, corrected = precorrector.correct(filtered_mag, filtered_phase, table,
                                                   bypass=not correct)
        outputs.append({"i": out_i, "q": out_q, "magnitude": filtered_mag,
                        "phase": filtered_phase & 0xFFFF, "envelope": envelope,
                        "corrected": corrected & 0xFFFF})
    return outputs


def envelope_codes(envelopes, cfg_delay):
    """Envelope DAC codes at full gain for each slot, None before the line is valid."""
    whole = (cfg_delay >> 6) & 0xFF
    fraction = cfg_delay & 0x3F
    codes = []
    for n in range(len(envelopes)):
        if n < envelope_delay.DEPTH or n - whole - 1 < 0:
            codes.append(None)
            continue
        delayed = envelope_delay.interpolate(envelopes[n - whole], envelopes[n - whole - 1], fraction)
        codes.append(envelope_delay.output_code(delayed, envelope_delay.FULL_GAIN))
    return codes


def rf_drive(phases, carrier_w=0):
    """RF drive samples, one per cycle, with a new phase at the first cycle of each slot."""
    synth = rf_synth.RfSynth()
    samples = []
    for phase in phases:
        for cycle in range(SLOT_CYCLES):
            samples.append(synth.step(cycle == 0, phase, carrier_w, False))
    return samples


def steady_magnitude(value_i, value_q, stages=STAGES):
    """Filtered magnitude and phase that a constant baseband settles to."""
    magnitude, phase = rect_to_polar(value_i, value_q, stages)
    return int(magnitude), int(phase)
