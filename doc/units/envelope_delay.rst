Envelope delay
==============

The envelope delay holds the corrected envelope back against the RF path by
a whole number of samples plus a fraction, applies the mute ramp, and
presents one 12-bit code per slot to the envelope DAC. The delay line is a
circular buffer in ``u_envdelay`` (256 x 16, single port), written once and
read twice per sample. Interpolation between the two samples read gives the
fraction. The output register runs on ``clk_env``, and the value it takes is
updated in the core domain at a fixed slot phase, half a slot away from the
``clk_env`` edge.

Ports
-----

Every port is on ``clk`` except ``envdac_data``.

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
   * - ``clk_env``
     - in
     - 1
     - ``clk_core`` divided by 8. It rises at the ``clk`` edge that ends
       the fourth cycle of a slot (slot counter 3 to 4).
   * - ``slot_start``
     - in
     - 1
     - High in the first cycle of every slot.
   * - ``in_valid``, ``in_env``
     - in
     - 1, 16
     - One corrected envelope sample per slot, unsigned, at a fixed offset
       from ``slot_start``.
   * - ``cfg_delay``
     - in
     - 14
     - ``ENV_DELAY``: [13:6] whole samples D, [5:0] fraction a in 1/64.
   * - ``cfg_ramp_step``
     - in
     - 8
     - ``RAMP_STEP``: gain change per slot, in 1/32,768.
   * - ``env_mute``
     - in
     - 1
     - Ramp the gain down to 0. Up to full gain when low.
   * - ``hard_mute``
     - in
     - 1
     - Set the gain to 0 at once.
   * - ``bist_active``
     - in
     - 1
     - Memory BIST owns ``u_envdelay``.
   * - ``env_at_zero``
     - out
     - 1
     - The gain is 0.
   * - ``env_at_full``
     - out
     - 1
     - 1 while the gain is at unity.
   * - ``mem_men``, ``mem_wen``, ``mem_ren``, ``mem_addr``, ``mem_din``
     - out
     - 1, 1, 1, 8, 16
     - Port of ``u_envdelay``.
   * - ``mem_dout``
     - in
     - 16
     - Read data of ``u_envdelay``.
   * - ``envdac_data``
     - out
     - 12
     - Envelope DAC code, unsigned, a register on ``clk_env``.

Delay line
----------

Let x[n] be the n-th sample written since the last reset or BIST, and w the
write pointer, which counts samples modulo 256 and so addresses x[n] at
n mod 256. For sample n the unit reads the two taps, then writes x[n]:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Quantity
     - Definition
   * - tap x0
     - x[n - D], read at address (w - D) mod 256. For D = 0 it is x[n]
       itself, taken from the input register, because that address still
       holds x[n - 256].
   * - tap x1
     - x[n - D - 1], read at address (w - D - 1) mod 256. For D = 255 this
       is the address that x[n] is about to overwrite, which is why both
       reads come before the write.
   * - delayed y
     - x0 + (((x1 - x0) * a + 32) >> 6), with an arithmetic shift, so the
       fraction rounds half up and y always lies between the taps.

The delay is therefore D + a/64 samples, from 0 up to 255 + 63/64. A
sample is valid when all 256 addresses had been written before its reads,
that is from n = 256 on. Until then the output is 0, because the memory
starts with random contents. ``cfg_delay`` is taken when the sample arrives,
so a change applies from the next sample.

Gain and output code
--------------------

The mute gain G runs from 0 to 32,768 (1.0). At every edge that ends a
``slot_start`` cycle it moves by ``cfg_ramp_step`` toward 0 while
``env_mute`` is high, or toward 32,768 while it is low, and stops at the
end of its range. At any edge with ``hard_mute`` high, G becomes 0.
``env_at_zero`` is high whenever G is 0, and ``env_at_full`` whenever G is
32,768 (bit 15 of G, since G stops there). A step of 0 holds G where it
is.

Every slot the output code is formed from the latest delayed sample and G:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Quantity
     - Definition
   * - gained e
     - (y * G + 16,384) >> 15, which equals y at full gain
   * - code
     - min((e + 8) >> 4, 4,095) for a valid sample, else 0

The product is formed over a slot by one adder, two bits of G per cycle.
At every slot boundary the unit takes the latest y, its validity and the
value of G before that boundary's update, and the code register takes the
result at the next boundary. The ramp therefore also acts when no samples
arrive.

Reset puts G at 0, so the envelope ramps up from zero after every reset at
the set step (2,048 slots, or 164 us, at the reset step of 16). Once G
reaches 0, the DAC shows 0 from the third ``clk_env`` edge at the latest.
The RF drive is muted on ``env_at_zero`` and may therefore stop up to 19
cycles before the last nonzero envelope code, which comes from a gain of at
most ``cfg_ramp_step`` and is below 256/32,768 of full scale.

Timing
------

Let ``in_valid`` be high in cycle n, at offset o from ``slot_start`` (o = 0
when they coincide).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - n
     - The sample, D, a and the validity are captured.
   * - n + 1
     - Read at (w - D) mod 256, ``men`` and ``ren`` high.
   * - n + 2
     - Read at (w - D - 1) mod 256.
   * - n + 3
     - Write x[n] at w, ``men`` and ``wen`` high. w advances.
   * - n + 4
     - Interpolation.
   * - n + 5 on
     - y is the latest delayed sample.

The code register in the core domain is loaded at every edge that ends a
``slot_start`` cycle, and ``envdac_data`` takes it at the next ``clk_env``
edge, three cycles later. The code register changes only at that slot
boundary, three cycles before a ``clk_env`` edge and five cycles after the
one before, which an assertion in the RTL checks. The multiplier takes a
sample at the end of the first ``slot_start`` cycle after cycle n + 4, and
the code register takes the product one slot later. For offsets 4 to 7
that costs one slot more than for offsets 0 to 3.

With D = 0 and a = 0, the number of cycles from the edge at which the
precorrector's output registers take a sample to the edge at which
``envdac_data`` shows it is:

.. list-table::
   :header-rows: 1

   * - Offset o
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Cycles
     - 20
     - 19
     - 18
     - 17
     - 24
     - 23
     - 22
     - 21

Each whole sample of delay adds 8 cycles, and the fraction a adds a/64 of a
sample by interpolation. The code at slot t uses the value of G set at the
boundary of slot t - 2.

BIST
----

While ``bist_active`` is high the unit makes no access to ``u_envdelay``,
drops arriving samples, clears w and invalidates the delay line and the
latest sample. The code register may take one more code from the
operands taken at the first BIST boundary, which is normally 0 because BIST
also raises ``hard_mute``. After BIST the output waits again until 256 samples have been
written.

Reset
-----

The core reset clears w, the count of samples written, the gain, the
validity of every sample in flight, the code register and
``envdac_data``. Memory contents are kept but are not trusted: the output
stays 0 until 256 samples have been written after the reset, and then ramps
up with G. The data registers (input sample, taps, delayed and gained
values) are not reset.
