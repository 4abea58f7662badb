Phase unwrap and polar filter
=============================

After the forward ``rect_to_polar``, ``phase_unwrap`` turns the 16-bit
phase into a 24-bit phase that does not wrap between neighbouring samples,
and ``polar_filter`` low-pass filters the magnitude and the unwrapped phase
with the same 9-tap symmetric FIR at 12.5 MS/s. The filter limits both
signals to about 2 MHz before the precorrector, the envelope delay and the
RF synthesizer's phase ramp. Its output magnitude is clamped to
0..65,535, so the precorrector's table index never runs past entry 511.

Both units take one sample per ``in_valid`` pulse. Pulses must be at least
8 cycles apart, which the interpolator's slot guarantees.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Port
     - Unit
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - both
     - 1
     - ``clk_core`` and ``rst_link_n`` (asynchronous, active low).
   * - ``test_enable``
     - ``polar_filter``
     - 1
     - Opens the history clock gate in scan shift. Connected to ``scan_en``.
   * - ``in_valid``
     - both
     - 1
     - A sample is present in this cycle.
   * - ``in_mag``
     - both
     - 16
     - Magnitude, unsigned.
   * - ``in_phase``
     - both
     - 16 / 24
     - Phase, full circle = 2^16. The filter takes the 24-bit unwrapped
       phase, in the same units.
   * - ``out_valid``
     - both
     - 1
     - A result is present in this cycle.
   * - ``out_mag``
     - both
     - 16
     - Magnitude, unsigned.
   * - ``out_phase``
     - both
     - 24
     - Unwrapped phase, modulo 2^24.

Phase unwrap
------------

The unit keeps the last unwrapped phase ``u`` (24 bits, 0 after reset).
For each sample it forms the signed 16-bit difference
``d = (in_phase - u[15:0]) mod 2^16``, read as -32,768 .. 32,767, and sets
``u = (u + d) mod 2^24``. So ``u[15:0]`` always equals the last input
phase, and the upper bits count the turns. A step of exactly half a turn
is taken as negative. ``out_mag`` is ``in_mag`` delayed to match.
``out_valid`` follows ``in_valid`` by one cycle, and the outputs hold
between samples.

Filter
------

The taps are symmetric, ``h[-4..4]``, with ``h[0] = 13002`` and

.. list-table::
   :header-rows: 1

   * - j
     - 1
     - 2
     - 3
     - 4
   * - ``h[j] = h[-j]``
     - 9113
     - 2211
     - -937
     - -504

in units of 2^-15. They sum to exactly 32,768 (unity gain at DC); they are a
Kaiser-windowed sinc (beta 3) with its cutoff at 2.5 MHz. With ``x[0]`` the
newest sample and ``c = x[4]`` the centre, the outputs are

.. code-block:: none

   out_mag   = clamp(c * 2^15 + 2^14 + sum over j of h[j] * (x[4-j] + x[4+j] - 2c)) >> 15
   out_phase = (c * 2^15 + 2^14 + sum over j of h[j] * (d[4-j] + d[4+j])) >> 15   mod 2^24

where ``clamp`` limits the magnitude to 0..65,535 and, for the phase,
``d[k] = (x[k] - c) mod 2^24`` read as a signed number. Both forms equal the
plain FIR with ``h[0]``, because the taps sum to 2^15. The differences keep
the products small: neighbouring unwrapped phases differ by at most half a
turn (2^15), so each phase pair sum lies within plus or minus 2^18 and each
magnitude pair within plus or minus 2^17. The model checks both ranges on
every sample. The history starts at zero after reset.

``python3 model/polar_filter.py`` gives the response:

.. list-table::
   :header-rows: 1

   * - Frequency
     - Gain
   * - 0.5 MHz
     - -0.04 dB
   * - 1.0 MHz
     - -0.30 dB
   * - 2.0 MHz
     - -2.93 dB (-3 dB at 2.01 MHz)
   * - 4.5 MHz and above
     - -44.2 dB or lower

Pipeline and latency
--------------------

One 19 by 14-bit multiplier does the eight products of a sample, the four
magnitude pairs first, then the four phase pairs, one per cycle. The sign of
a tap is applied in the accumulator, which starts each sum from
``c * 2^15 + 2^14``. ``out_valid`` is high 12 cycles after ``in_valid``
(``phase_unwrap`` adds one more). ``out_mag`` takes its new value 8 cycles
after ``in_valid`` and ``out_phase`` 12 cycles after it, and both hold
until the next sample's results, so both are stable while ``out_valid`` is
high.

Reset clears the history, the valid pipeline and the outputs. A sample that
was in the pipeline is lost, and the first samples after reset are
filtered against a zero history, exactly as in the model.
