"""Argentite-EXC chain model, built from the unit models"""

import rf_synth


def sine_segments():
    """Base and slope of each coarse sine segment, as the RF synthesizer holds them."""
    return [int(b) for b in rf_synth.BASES], [int(s) for s in rf_synth.SLOPES]
