Rect-to-polar converter
=======================

``rect_to_polar`` turns a signed 16-bit I and Q pair into an unsigned
16-bit magnitude and a 16-bit phase. It is a pipelined CORDIC in vectoring
mode with ``STAGES`` micro-rotations, two to a register stage, and accepts a
new pair in every cycle. The forward chain uses it at 12.5 MS/s
(``u_fwd_polar``) and the feedback demodulator uses a second instance at
3.125 MS/s. Both take the same ``STAGES``, which may be set from 13 to 18
and is 16 in the plan. Each stage adds about one bit of phase resolution.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, rising edge.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low. Clears the valid pipeline only.
   * - ``in_valid``
     - in
     - 1
     - ``in_i`` and ``in_q`` hold a sample in this cycle.
   * - ``in_i``, ``in_q``
     - in
     - 16
     - I and Q, two's complement.
   * - ``out_valid``
     - out
     - 1
     - ``out_mag`` and ``out_phase`` hold a result in this cycle.
   * - ``out_mag``
     - out
     - 16
     - Magnitude, unsigned, same scale as the inputs.
   * - ``out_phase``
     - out
     - 16
     - Phase of ``atan2(Q, I)``, full circle = 2^16 (0x4000 is +90 degrees,
       0xC000 is -90 degrees).

Arithmetic
----------

The datapath carries ``x`` as a 21-bit unsigned number and ``y`` as a two's
complement number, both with 4 fraction bits, and the angle ``z`` as a
20-bit unsigned fraction of a turn (2^20 = full circle) that wraps.

Fold
   If ``in_i`` is negative, the vector is turned by half a turn:
   ``x = -I``, ``y = -Q``, ``z = 2^19``. Otherwise ``x = I``, ``y = Q``,
   ``z = 0``. Both are then shifted left by 4. Note that ``-(-32768)`` needs
   17 integer bits.

Micro-rotation ``s`` (0 to ``STAGES`` - 1)
   If ``y >= 0``: ``x += y >>> s``, ``y -= x >>> s``, ``z += A[s]``.
   Otherwise ``x -= y >>> s``, ``y += x >>> s``, ``z -= A[s]``. Both
   updates use the old ``x`` and ``y``, and ``>>>`` is the arithmetic shift
   (rounding toward minus infinity).

Gain
   ``x`` is multiplied by 39797 = round(2^16 / K), where ``K = 1.6467602...``
   is the CORDIC gain for infinitely many stages. ``K`` for 13 stages
   differs from it by less than 2^-26, so one constant serves every stage
   count. The product is formed from the signed powers of two
   2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0. Each term ``x * 2^k`` is
   first floored to 2^-8 of an output LSB, that is ``(x * 2^k) >> 12``. The
   seven terms are summed with their signs, and
   ``out_mag = (sum + 128) >> 8``. The floors move the result by less than
   0.02 LSB. The largest input magnitude is 46,341 (both inputs at
   -32,768), so the result never needs a clamp.

Phase
   ``out_phase = ((z + 8) >> 4) mod 2^16``. When ``in_i`` and ``in_q`` are
   both zero, ``out_phase`` is 0 and ``out_mag`` is 0.

Every register is only as wide as its largest value, and sums are taken
modulo that width. ``x`` never decreases and stays below 1,221,001
(46,341 x K x 16), so 21 bits hold it. After micro-rotation ``s`` the
residual ``y`` obeys ``|y| <= x * 2^-s + s + 1`` (each floor adds at most
one LSB), so ``y`` is kept in ``min(21, 23 - s)`` bits, and the fold's
``y`` in 21 bits. The model checks both ranges on every input it runs.

The angle table ``A[s] = round(atan(2^-s) / 2pi * 2^20)``:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - ``A[s]``
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
     - 652
   * - s
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - ``A[s]``
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

Pipeline and latency
--------------------

The fold has its own register stage. Each following register stage holds
two micro-rotations (the last holds one when ``STAGES`` is odd). The gain
takes two stages: the first registers two partial sums of the seven terms,
the second adds them, rounds and drives the output registers. The last
``y`` is not needed and is not kept. The latency is therefore ``3 + ceil(STAGES / 2)`` cycles: a
sample presented with ``in_valid`` in cycle n appears with ``out_valid`` in
cycle n + 11 at 16 stages (10 at 13 and 14, 12 at 17 and 18). Every cycle
may carry a sample, and ``out_valid`` is ``in_valid`` delayed by exactly the
latency.

Reset clears the valid flags, so ``out_valid`` stays low until the first
sample after reset has passed through. The data registers have no reset;
their contents are ignored while ``out_valid`` is low.

Accuracy
--------

The figures below come from ``python3 model/rect_to_polar.py``, which runs
the bit-exact model over 2,000,000 random pairs plus every full-scale
corner and the two axes and two diagonals at every 16-bit value (2,262,180
inputs), and compares against double-precision ``hypot`` and ``atan2``.

.. list-table::
   :header-rows: 1

   * - STAGES
     - Magnitude error (LSB)
     - Phase error, magnitude >= 4096 (LSB)
     - Phase error, magnitude >= 256 (LSB)
   * - 13
     - -0.65 to +0.80
     - 3.26
     - 7.24
   * - 14
     - -0.63 to +0.83
     - 2.06
     - 7.00
   * - 15
     - -0.62 to +0.87
     - 1.44
     - 7.00
   * - 16
     - -0.62 to +0.91
     - 1.40
     - 8.00
   * - 17
     - -0.62 to +0.93
     - 1.22
     - 8.00
   * - 18
     - -0.62 to +0.96
     - 1.22
     - 8.00

The bound stated for the magnitude, taken from this sweep, is an error
below 1 LSB at every stage count. The phase error grows as the magnitude falls, because the sign of
``y`` is decided on a quantized value. Below a magnitude of about 256 the
phase carries little weight, since it is applied to an envelope that small.
