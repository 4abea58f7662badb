Interpolator
============

``interpolator`` takes baseband words from the link FIFO at up to
200 kS/s and gives one I and Q sample per 8-cycle sample slot, that is
12.5 MS/s. Two half-band stages double the rate twice (200, 400 and
800 kS/s), and a cubic resampler with a 32-bit phase accumulator takes the
800 kS/s stream to the slot rate. The accumulator's step is trimmed by a
rate-tracking loop so that the input is consumed exactly as fast as the
link delivers it.

One multiplier does all the work. In every slot it computes the six
products of the resampler (three for I, three for Q) and two products of a
half-band stage. The half-band stages run only when the resampler has
consumed a sample, so each new 800 kS/s sample is computed ahead, within a
few slots, and waits in a register until it is needed.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``.
   * - ``rst_n``
     - in
     - 1
     - ``rst_link_n``, asynchronous, active low.
   * - ``test_enable``
     - in
     - 1
     - Opens the history clock gates in scan shift. Connected to
       ``scan_en``.
   * - ``slot_start``
     - in
     - 1
     - High in the first cycle of every slot, once every 8 cycles.
   * - ``run``
     - in
     - 1
     - ``CTRL.run`` and no BIST. Sampled at ``slot_start``.
   * - ``cfg_step``
     - in
     - 32
     - ``RATE_STEP``, the nominal step per output slot.
   * - ``cfg_loop_en``
     - in
     - 1
     - ``CTRL.loop_en``.
   * - ``cfg_loop_kp``, ``cfg_loop_ki``
     - in
     - 4
     - Proportional and integral shifts, ``RATE_LOOP`` [3:0] and [7:4].
   * - ``cfg_fill_target``
     - in
     - 4
     - Fill target in words, ``RATE_LOOP`` [11:8].
   * - ``fifo_empty``, ``fifo_data``, ``fifo_fill``
     - in
     - 1, 32, 5
     - Read side of the link FIFO. ``fifo_data`` holds I in bits 31 to 16
       and Q in bits 15 to 0.
   * - ``fifo_rd``
     - out
     - 1
     - Removes the word at ``fifo_data``.
   * - ``out_valid``
     - out
     - 1
     - One pulse per slot, in cycle 2 of the slot.
   * - ``out_i``, ``out_q``
     - out
     - 16
     - Output sample, two's complement. Zero while not running.
   * - ``underflow``
     - out
     - 1
     - One-cycle pulse: a word was due and the FIFO was empty.
   * - ``sample_taken``
     - out
     - 1
     - One-cycle pulse: a word was taken from the FIFO.
   * - ``step_now``
     - out
     - 32
     - The step used in the next slot, after the loop's trim and the clamp.

Running and stopped
-------------------

The unit is either running or stopped, and the state changes only at
``slot_start``. After reset it is stopped. It starts at a ``slot_start``
where ``run`` is 1, ``fifo_fill`` is at least ``cfg_fill_target``, and at
least 15 slots have passed stopped. It stops at the first ``slot_start``
where ``run`` is 0.

While stopped, ``out_i`` and ``out_q`` are zero, the accumulator and the
loop's integrator are zero, no word is taken, and a zero word is pushed
through every history once per slot, as if it had been read from the FIFO.
After 15 such slots every history is zero, so each start begins from an
empty history and the model can follow it. ``out_valid`` pulses in every
slot, running or not.

Sample preparation
------------------

The resampler holds a lookahead sample ``L`` and a history of four
800 kS/s samples. The 800 kS/s samples are numbered from 0 at each start,
and each FIFO word gives four of them. Whenever ``L`` is consumed, and once
at the start, the sample after it is prepared, according to its number
``n``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``n mod 4``
     - Preparation
   * - 0
     - Take a word from the FIFO (a zero word and an ``underflow`` pulse if
       it is empty) and shift it into ``H1``. Shift ``H1[5]`` into ``H2``.
       ``L = H2[4]``.
   * - 1
     - ``L`` = odd output of the second half-band on ``H2``.
   * - 2
     - Shift the odd output of the first half-band on ``H1`` into ``H2``.
       ``L = H2[4]``.
   * - 3
     - ``L`` = odd output of the second half-band on ``H2``.

``H1`` holds the last 10 words and ``H2`` the last 8 samples at 400 kS/s,
both with the newest at index 0, and I and Q are treated alike. The even
outputs of both stages are the delayed samples ``H1[5]`` and ``H2[4]``. The
odd outputs are, with ``J`` = 5 for the first stage and 4 for the second:

``odd = sat16((sum over j of G[j] * (H[J-1-j] + H[J+j]) + 2^14) >> 15)``

where ``sat16`` clamps to -32,768 .. 32,767, and the taps are

.. list-table::
   :header-rows: 1

   * - Stage
     - G[0]
     - G[1]
     - G[2]
     - G[3]
     - G[4]
   * - First, 200 to 400 kS/s
     - 20197
     - -5163
     - 1761
     - -481
     - 70
   * - Second, 400 to 800 kS/s
     - 19978
     - -4669
     - 1275
     - -200
     -

Each set sums to 16,384, so a constant passes both phases unchanged. The
taps are Kaiser-windowed half-band sinc taps (beta 7 and 6). The sum before
the shift fits 32 bits.

Resampler
---------

In each running slot the accumulator advances, ``acc = (acc + step_now)
mod 2^32``. On a carry out of bit 31, ``L`` is consumed: it is shifted into
the history, and the next sample is prepared. With the history ``x2, x1,
x0, xm`` (newest first) and ``mu = acc[31:16]``, the output lies between
``x0`` and ``x1`` and is computed, per channel, as

.. code-block:: none

   d1 = x1 - xm
   d2 = 2*xm - 5*x0 + 4*x1 - x2
   d3 = -xm + 3*x0 - 3*x1 + x2
   t  = d2 + ((d3 * mu) >>> 16)
   t  = d1 + ((t * mu) >>> 16)
   y2 = 2*x0 + ((t * mu) >>> 16)
   out = sat16((y2 + 1) >>> 1)

This is the Catmull-Rom cubic, evaluated in Horner form at twice the
output scale. ``>>>`` rounds toward minus infinity. ``t`` and ``y2`` fit 20
bits for every input, which the model checks on each call. ``step_now`` is never above 2^29, so consumptions are at
least 8 slots apart, and the longest preparation (the first half-band, five
slots) is always complete before ``L`` is needed. The RTL asserts this.

Rate-tracking loop
------------------

The loop compares the FIFO fill with ``cfg_fill_target``, refined by the
resampler's position inside the current word, so that the error does not
jump when a word is taken. Let ``p`` be the number (0 to 3) of the sample
held in ``L`` within its word. In each running slot, after that slot's word
(if any) has been taken,

.. code-block:: none

   e     = ((fifo_fill - cfg_fill_target) << 8) - {p, acc[31:26]}
   integ = sat32(integ + (e << (15 - cfg_loop_ki)))
   trim  = (e << (16 - cfg_loop_kp)) + (integ >>> 8)
   step_now = clamp(cfg_step + trim, 0, 2^29)

``e`` is in 1/256 of a word and ``integ`` in 1/256 of a step unit, kept
within the 32-bit signed range. With ``cfg_loop_en`` at 0, or while
stopped, ``integ`` is 0 and ``step_now = clamp(cfg_step, 0, 2^29)``. The
largest ``cfg_step`` that is used unchanged, 2^29, is an input rate of
390.6 kS/s.

With the reset values (``cfg_loop_kp`` = 4, ``cfg_loop_ki`` = 10) the
proportional gain is 2^20 step units per word and the loop settles in
about 10 ms with a damping near 0.7. ``python3 model/interpolator.py
loop`` runs the model for 60 ms against an ideal source that starts with
the FIFO at the target of 8 words:

.. list-table::
   :header-rows: 1

   * - Source offset
     - kp, ki
     - Fill, whole run
     - Fill, last 30 ms
     - Mean step offset, last 30 ms
     - Step ripple
   * - +0.5%
     - 4, 10
     - 7 to 10
     - 8 to 9
     - +0.500%
     - 0.38%
   * - -0.5%
     - 4, 10
     - 7 to 9
     - 8 to 9
     - -0.500%
     - 0.38%
   * - +100 ppm
     - 7, 15
     - 7 to 9
     - 8 to 9
     - +0.014%
     - 0.054%
   * - -100 ppm
     - 7, 15
     - 7 to 9
     - 8 to 9
     - -0.008%
     - 0.051%

No run overflowed or underflowed. The step ripple is the proportional
term's response to single words arriving, and it modulates the resampler's
timing. Where the source is known to be within a few hundred ppm, you can
use ``cfg_loop_kp`` = 7 and ``cfg_loop_ki`` = 15 to cut it about sevenfold.

Responses
---------

``python3 model/interpolator.py response`` gives, for a baseband signal
within plus or minus 40 kHz:

.. list-table::
   :header-rows: 1

   * - Stage
     - Passband deviation
     - Image rejection
   * - First half-band (images 160 to 240 kHz)
     - -74.5 dB
     - 74.5 dB
   * - Second half-band (images 360 to 440 kHz)
     - -69.8 dB
     - 69.8 dB
   * - Cubic resampler (images at 800 kHz +/- 40 kHz)
     - below 0.01 dB droop at 40 kHz
     - 70.3 dB (760 kHz), 89.3 dB (1,560 kHz)

Timing
------

Cycles are counted from ``slot_start`` (cycle 0). The accumulator and the
history change at the end of cycle 0. A word is taken in cycle 1 of the
slot in which ``L`` was consumed (``fifo_rd``, or ``underflow``, for one
cycle). ``step_now`` changes at the end of cycle 7. The output for a slot
is registered in the following slot, ``out_i`` at the end of cycle 0 and
``out_q`` at the end of cycle 1, and ``out_valid`` is high in its cycle 2,
so the output follows the accumulator step that produced it by 10 cycles.
Both outputs then hold until cycle 0 and 1 of the next slot.

The half-band products use cycles 1 and 2 of each slot, I then Q, one tap
pair per slot. The first stage's odd output is ready at the end of cycle 4
of the fifth slot after the consumption, and ``L`` one cycle later.

Resets and run
--------------

``rst_n`` (the link domain's core-side reset) stops the unit, clears the
accumulator, the integrator and the control state, and sets ``step_now`` to
the reset value of ``RATE_STEP``. The histories are not reset. They are
cleared by the 15 stopped slots that must pass before a start, so after
``rst_n`` ends the unit starts in the 16th slot at the earliest. A fall of
``run`` stops the unit at the next ``slot_start``. Words left in the FIFO
stay there.
