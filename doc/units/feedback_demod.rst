Feedback demodulator
====================

The feedback demodulator turns the ADC's view of the transmitter output
back into envelope and phase, in the same units as the forward chain, so
that the estimator can compare the two. It takes ADC samples from the
read side of ``u_adc_fifo`` at up to 50 MS/s, mixes them with a quadrature
local oscillator from its own NCO, decimates by 16 in a 4-stage CIC
filter, removes the mixer's double-frequency image in a 12-tap FIR filter,
and converts I and Q to magnitude and phase in a second ``rect_to_polar``.
One result leaves every 16 samples, 3.125 MS/s on average.

The mixer, the CIC filter and the image filter are time-shared between I
and Q: each sample occupies two cycles, the first for I and the second for
Q. The datapath therefore takes at most one sample every other cycle,
which is exactly the ADC rate (see `Sample intake`_).

The unit is ``feedback_demod``. Its submodules are ``quadrature_mixer``,
``cic_decimator`` and ``image_filter``, with ``rect_to_polar`` instance
``u_polar``.

Ports
-----

Every port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the core side of the feedback reset (``rst_fb_n``).
   * - ``run``
     - in
     - 1
     - ``CTRL.run`` and not BIST. Samples popped while it is low are
       dropped.
   * - ``cfg_carrier_w``
     - in
     - 32
     - ``CARRIER_W``, the carrier word of the RF synthesizer.
   * - ``cfg_fb_phase``
     - in
     - 16
     - ``FB_PHASE``, added to the demodulator angle.
   * - ``fifo_empty``, ``fifo_data``
     - in
     - 1, 15
     - Read side of ``u_adc_fifo``, first-word fall-through.
       ``fifo_data`` [14] is the overrange flag and [13:0] the sample.
   * - ``fifo_rd``
     - out
     - 1
     - Pops the word shown on ``fifo_data`` at this edge.
   * - ``raw_valid``, ``raw_sample``
     - out
     - 1, 14
     - Every popped sample, one cycle after its pop, for the capture unit.
   * - ``overrange``
     - out
     - 1
     - High with ``raw_valid`` when the popped word has its overrange flag
       set.
   * - ``out_valid``, ``out_mag``, ``out_phase``
     - out
     - 1, 16, 16
     - One demodulated sample: magnitude, unsigned, and phase, full
       circle = 2^16.

Sample intake
-------------

A one-bit slot counter alternates between the I and Q cycles of the
datapath. ``fifo_rd`` is high in a cycle when ``fifo_empty`` is low and the
slot counter allows a new sample, so pops are at least two cycles apart and
always fall on the same slot phase. The word is popped at the end of that
cycle. The unit pops whether ``run`` is high or not, so the FIFO is drained
while the chain is stopped and cannot overflow. A sample popped while
``run`` is low is dropped: it moves the NCO and appears on ``raw_valid``,
but it never reaches the mixer or the decimation count. Note that the
image's phase jumps across a dropped stretch, so about a dozen results
after it carry a transient.

The ADC samples on ``adc_sclk``, which is ``clk_core`` divided by 2, so its
data clock runs at exactly half the core rate and the unit's two-cycle
sample slot keeps up with it. The FIFO then holds only the few words that
the pointer crossing delays. Note that an ADC clocked from any other source
faster than 50 MHz would slowly fill the FIFO and set ``STATUS`` [2] (ADC
FIFO overflow).

``raw_valid`` and ``raw_sample`` follow every pop by one cycle, whatever
``run`` is. ``overrange`` is ``raw_valid`` and the popped flag.

NCO and angle
-------------

The NCO n is a 32-bit register, cleared by reset. At every pop the angle of
the popped sample is taken as

   a = (n[31:16] + ``cfg_fb_phase``) mod 2^16

and n then advances by 2 x ``cfg_carrier_w`` (modulo 2^32), because the ADC
takes one sample for every two cycles of the RF synthesizer's NCO. The k-th
sample popped since reset (k = 0, 1, ...) therefore has
n = 2k x ``cfg_carrier_w`` mod 2^32. ``cfg_fb_phase`` applies to the
sample popped in the cycle it is seen. A new ``cfg_carrier_w`` first moves n
at that pop, so it shows from the following sample.

Mixer
-----

The local oscillator is the RF synthesizer's sine function S(a), which
approximates ``8191 sin(2 pi (a + 0.5) / 65536)`` with an error below
0.64 LSB (see :doc:`rf_synth`). The unit uses the same ``sine_table`` and
the same fine correction. For a kept sample x (14 bits, two's complement)
with angle a:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Channel
     - CIC input
   * - I
     - ``sgn(c) * ((x * |c| + 1024) >> 11)``, with c = S(a + 0x4000), the
       cosine
   * - Q
     - ``sgn(s) * ((x * |s| + 1024) >> 11)``, with s = S(a + 0x8000), the
       negated sine

The shift is arithmetic, so the product is rounded half up before the sign
of the oscillator is applied. The magnitude of x * c is at most
8,192 x 8,191 < 2^26, and the CIC inputs lie within -32,765 to +32,765.

For x = A cos(2 pi (a + 0.5) / 65536 + phi), the pair I + jQ holds
(A x 8191 / 4096) e^(j phi) near DC and an image of the same size at twice
the carrier frequency.

CIC decimator
-------------

Each channel has four integrators and four combs, with Hogenauer pruning:
every stage keeps only the upper bits of a 32-bit frame (the CIC gain is
16^4 = 2^16 on 16-bit inputs), dropping low bits by an arithmetic shift on
the way in. All sums wrap at their register width.

.. list-table::
   :header-rows: 1

   * - Stage
     - Width
     - Input
   * - integrator 1
     - 32
     - the CIC input
   * - integrator 2
     - 29
     - integrator 1 >> 3
   * - integrator 3
     - 26
     - integrator 2 >> 3
   * - integrator 4
     - 23
     - integrator 3 >> 3
   * - comb 1
     - 22
     - integrator 4 >> 1
   * - comb 2
     - 21
     - comb 1 >> 1
   * - comb 3
     - 20
     - comb 2 >> 1
   * - comb 4
     - 19
     - comb 3 >> 1

At every kept sample each integrator adds its input as the stage before
held it until that sample, so integrator 1 adds the new CIC input and
integrator j + 1 adds integrator j's value from before the update. After
every 16th kept sample since reset the combs take integrator 4's updated
value: each comb subtracts its own previous input from its input. The CIC
output is ``(comb 4 + 4) >> 3``, 16 bits.

The truncations before stages 2 to 8 have no gain at DC, so they add noise
but no offset. Their worst-case effect at the comb 4 output is 83,360 frame
LSBs, below the 196,608 by which the largest exact output stays inside the
32-bit frame, so no register overflows and the CIC output lies within
-32,766 to +32,766 without a clamp. The DC gain from the mixer product
x * c to the CIC output is 2^-16 x 2^16 / 2^11 = 2^-11.

Image filter
------------

The image filter is a 12-tap linear-phase FIR at 3.125 MS/s with the taps

   h = 324, 1523, 3845, 6781, 9398, 10901, 10901, 9398, 6781, 3845, 1523, 324

(sum 65,544). For the CIC outputs v[m] of one channel, with v = 0 before
the first output after reset,

   y[m] = clamp((sum over k of h[k] v[m - k] + 16,384) >> 15, -32,767, +32,767)

The sum fits in 33 bits. The DC gain is 65,544 / 32,768 = 2 x 8192 / 8191,
which cancels the oscillator's 8,191 and makes the pair into the polar
converter 4A e^(j phi) for a carrier of A codes.

The taps are the minimax design, by Lawson's reweighting, of the image
level after the CIC filter and this filter together, over the images of
every medium-wave carrier from 531 to 1,710 kHz with a +-20 kHz band
(1.042 to 3.440 MHz before decimation), with a light weight on the passband
to 20 kHz and exact gain at DC. ``python3 model/feedback_demod.py --design``
derives them. Below the decimated Nyquist frequency the filter alone rejects
the image. Where the image folds to low frequencies, near multiples of
3.125 MHz, the CIC nulls reject it.

Polar conversion
----------------

``u_polar`` converts y for I and Q to ``mag`` and ``phase`` as
:doc:`rect_to_polar` specifies, with the design's ``STAGES``. Its magnitude
is in the units of its inputs, so the unit doubles it:

   ``out_mag`` = min(2 x mag, 65,535), ``out_phase`` = phase

A carrier of amplitude A codes at the NCO frequency therefore gives
``out_mag`` = 8A, so an ADC full scale of 8,191 gives 65,528, the scale of
the forward chain's magnitude. The clamp acts only when the converter's
magnitude reaches 32,768, as a carrier that touches the ADC's negative full
scale (-8,192) can give. With a carrier word of 0 the NCO stands still, the
ADC signal is taken as DC, and the filter's clamp limits I and Q instead.

Phase reference
---------------

``out_phase`` is the phase of the ADC carrier relative to the demodulator
angle. If the sample with angle a is

   x = A cos(2 pi (a + 0.5) / 65536 + phi)

then ``out_phase`` = phi x 65536 / (2 pi), modulo 2^16, apart from rounding
and the converter's error. ``cfg_fb_phase`` turns the reference: raising it
by d lowers ``out_phase`` by d. The RF synthesizer's NCO and this one count
from their own resets, and the k-th ADC sample after a feedback reset meets
an RF phase that depends on when the reset ended, so you set ``FB_PHASE``
again after every core or feedback reset.

Datapath timing
---------------

Let a sample be popped in cycle p, so that its registers are loaded at the
edge that ends cycle p. The I item moves one stage per cycle and the Q item
follows one cycle behind.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Register (I item)
   * - p
     - Sample, angle, keep flag; ``raw_valid``; the NCO advances.
   * - p + 1
     - Fold, segment base and slope of S(a + 0x4000).
   * - p + 2
     - The magnitude of c after the fine correction.
   * - p + 3
     - The rounded product ``(x * |c| + 1024) >> 11`` and the sign of c.
   * - p + 4
     - Integrators (Q at p + 5).
   * - p + 6
     - Combs 1 and 2, if this was the 16th kept sample (Q at p + 7).
   * - p + 7
     - Combs 3 and 4, rounding; the image filter holds the I output (Q at
       p + 8).

The filter's delay line is a ring of 24 words (I and Q of 12 outputs) that
turns by one place every cycle, so it needs no load enables. A new pair
enters at the next cycle in which the oldest pair passes the ring's entry,
which comes every 24 cycles, and waits for it up to 22 cycles in a holding
register. One multiplier then takes the 24 products in 24 cycles as the
words leave the ring, into a pair of accumulators that alternate between I
and Q. 26 cycles after entry the sums are rounded and clamped and go
straight into the input register of ``u_polar``, whose latency L is
3 + ceil(``STAGES`` / 2) cycles.

``out_valid`` for a group therefore comes 35 + L + w cycles after the pop
cycle of the group's 16th kept sample, where w is the wait for the ring,
0 to 22. At 16 stages that is 46 to 68 cycles. CIC outputs are at least 32
cycles apart, so the holding register is always free when the next one
arrives (an assertion in the RTL checks it). The estimator pairs samples by
count, so the varying wait does not matter to it.

Reset
-----

``rst_n`` clears every register of the unit: the NCO, the slot counter, the
decimation count, all integrators, combs, the filter's ring and
accumulators, and the converter's valid flags. No word is popped while
``rst_n`` is low. A word that waits when the reset ends is popped in the
second cycle after it, and the first result follows 16 kept samples later.
Words left in the FIFO are not affected by this reset alone, but the design
always resets both sides of the FIFO with it (see :doc:`link`).

Figures
-------

``python3 model/feedback_demod.py`` computes these from the committed
taps, the CIC response and bit-exact runs of the model. The steady-carrier
rows use a carrier of 4,000 codes (``out_mag`` 32,000) at phase 12,000,
after the filters have settled. "Without filter" replaces the image filter
by a gain of 2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Image rejection, CIC and filter, worst over 1.042 to 3.440 MHz
     - 82.4 dB (at 1.109 MHz)
   * - Image rejection at 1.06 MHz (carrier 530 kHz)
     - 106.7 dB
   * - Image rejection at 1.08 MHz (carrier 540 kHz)
     - 85.6 dB
   * - Image rejection at 1.042 MHz (lowest image band edge)
     - 84.0 dB
   * - CIC alone at 1.06 MHz / 1.08 MHz
     - 6.8 dB / 7.1 dB
   * - Filter droop at +-10 kHz / +-20 kHz
     - 0.008 dB / 0.033 dB
   * - 540 kHz, ``out_mag`` with filter / without
     - 31,998 to 32,004 / 17,852 to 46,144
   * - 540 kHz, phase error with filter / without
     - +-1 LSB / +-4,777 LSB (26.2 degrees)
   * - 1,000 kHz, ``out_mag`` with filter / without
     - 32,000 to 32,002 / 30,672 to 33,322
   * - 1,600 kHz, ``out_mag`` with filter / without
     - 32,000 to 32,002 / 31,994 to 31,998
