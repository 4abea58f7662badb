Precorrector
============

The precorrector applies the correction table to every forward sample. For
each magnitude it reads two neighbouring entries of the active table,
interpolates a gain and a phase correction between them, multiplies the
magnitude by the gain and adds the correction to the phase. The corrected
envelope goes to the envelope delay and the corrected phase to the RF
synthesizer. The unit also owns the choice of active table and carries out
the table swap.

Ports
-----

Every port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and core reset.
   * - ``slot_start``
     - in
     - 1
     - High in the first cycle of every 8-cycle sample slot.
   * - ``in_valid``
     - in
     - 1
     - One cycle per slot at a fixed offset from ``slot_start``, with
       ``in_mag`` and ``in_phase``.
   * - ``in_mag``
     - in
     - 16
     - Filtered magnitude, unsigned.
   * - ``in_phase``
     - in
     - 24
     - Unwrapped phase, full circle = 2^16.
   * - ``correct_en``
     - in
     - 1
     - ``CTRL.correct_en``.
   * - ``bist_active``
     - in
     - 1
     - Memory BIST owns the macros.
   * - ``cmd_swap``
     - in
     - 1
     - One-cycle swap request (``UPDATE`` [2]).
   * - ``engine_busy``
     - in
     - 1
     - The estimator's update or fill is running.
   * - ``active_table``
     - out
     - 1
     - 0 when ``u_table0`` is active, 1 for ``u_table1``.
   * - ``swap_pending``
     - out
     - 1
     - A swap request is waiting.
   * - ``swap_done``
     - out
     - 1
     - High for the one cycle in which a swap has just taken effect.
   * - ``t0a_men``, ``t0a_ren``, ``t0a_addr``
     - out
     - 1, 1, 9
     - Port A of ``u_table0``, read only.
   * - ``t0a_dout``
     - in
     - 32
     - Read data of ``u_table0`` port A.
   * - ``t1a_*``
     -
     -
     - The same for ``u_table1``.
   * - ``out_valid``
     - out
     - 1
     - High for one cycle with each new output sample.
   * - ``out_env``
     - out
     - 16
     - Corrected envelope, unsigned.
   * - ``out_phase``
     - out
     - 24
     - Corrected phase, full circle = 2^16.

``out_env`` and ``out_phase`` are registers. They change at the edge that
raises ``out_valid`` and hold until the next sample.

Table entries
-------------

An entry holds the gain in bits [31:16], unsigned with 0x8000 = 1.0, and the
phase correction in bits [15:0], signed with a full circle of 2^16. Entry k
applies at magnitude 128k, which is also the centre of the estimator's bin
k.

Arithmetic
----------

For a sample with magnitude m and phase p, let k = m[15:7], f = m[6:0] and
k1 = min(k + 1, 511). Let g0, p0 be the gain and phase of entry k, and g1,
p1 those of entry k1. Shifts right are arithmetic (they round toward minus
infinity) and every product is exact.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Quantity
     - Definition
   * - gain, unsigned 16 bits
     - g0 + (((g1 - g0) * f + 64) >> 7)
   * - phase step dp, signed 16 bits
     - p1 - p0, wrapped to -32,768 .. 32,767
   * - correction c, signed 16 bits
     - p0 + ((dp * f + 64) >> 7), wrapped to -32,768 .. 32,767
   * - ``out_env``
     - min((m * gain + 16,384) >> 15, 65,535)
   * - ``out_phase``
     - (p + c) modulo 2^24, with c sign-extended

The interpolation rounds half up and always lies between the two entries,
so the gain needs no saturation. The phase is interpolated the short way
round the circle: entries of +30,000 and -30,000 interpolate through
-32,768, not through 0. A gain of exactly 0x8000 passes the magnitude
unchanged. At magnitudes from 65,408 to 65,535 both reads address entry
511, so the top entry applies flat.

When the sample is bypassed, gain is 0x8000 and c is 0, so ``out_env``
equals m and ``out_phase`` equals p. A sample is bypassed when
``correct_en`` is 0 or ``bist_active`` is 1 in its ``in_valid`` cycle, or
when ``bist_active`` is 1 in either of its read cycles. A bypassed sample
reads no table. Bypassed and corrected samples have the same latency.

Timing
------

Let ``in_valid`` be high in cycle n. The unit's own pipeline is the same for
every offset of ``in_valid`` within the slot.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - n
     - Magnitude, phase, bypass and the active table are captured.
   * - n + 1
     - Port A of the selected table reads entry k.
   * - n + 2
     - Port A reads entry k1. Entry k arrives on ``dout``.
   * - n + 3
     - Entry k1 arrives on ``dout``.
   * - n + 4
     - Gain difference times f.
   * - n + 5
     - Phase difference times f. Interpolated gain, or unity.
   * - n + 6
     - Magnitude times the low byte of the gain. Interpolated correction, or
       zero.
   * - n + 7
     - Magnitude times the high byte of the gain.
   * - n + 8
     - Rounded sum of the two partial products, clamp, phase add.
   * - n + 9
     - ``out_valid`` is high, ``out_env`` and ``out_phase`` hold the result.

The four products of a sample share one 17 x 9 multiplier in cycles n + 4
to n + 7. Splitting the 16 x 16 envelope product into two byte products
changes no result bit.

A read drives ``men`` and ``ren`` high on the selected macro alone, and
``addr`` with the entry. Nothing else reaches port A: the unit never writes
it, and while ``bist_active`` is 1 both ports stay idle. ``in_valid`` must
come at most once in 8 cycles.

Each ``dout`` enters its own register with no logic before it. The choice
between the two tables is made after these registers.

Table swap
----------

A ``cmd_swap`` pulse sets ``swap_pending``. A pending swap takes effect at
the edge that ends a ``slot_start`` cycle in which ``engine_busy`` is 0. At
that edge ``active_table`` inverts and ``swap_pending`` clears, and
``swap_done`` is high for the following cycle. A swap therefore waits until
the update or fill has ended and then takes effect at the next slot
boundary. Further requests while one is pending, up to and including the
cycle in which it takes effect, are merged with it. A request made in a
``slot_start`` cycle waits for the next slot.

Each sample takes the table that is active in its ``in_valid`` cycle and
reads both entries from it, even when the swap edge falls between its two
reads. With ``in_valid`` in the last cycle of a slot, for example, the
reads straddle the swap edge and both still come from the old table.

A swap requested in the same ``UPDATE`` write as an update or fill is held
only if ``engine_busy`` rises no later than the cycle after the command, so
the estimator must raise its busy flags in that cycle.

Reset
-----

The core reset makes ``u_table0`` active, clears ``swap_pending``,
``swap_done`` and ``out_valid``, and abandons any sample in flight. The
table contents are kept. The data registers are not reset and hold stale
values until the first sample after reset reaches them.
