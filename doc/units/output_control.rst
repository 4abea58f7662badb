Output control
==============

Output control turns the mute and fault inputs, the ``CTRL.mute`` bit and
memory BIST into the mute controls of the two output paths, and registers
the interrupt. It runs on the core clock. The envelope path ramps down on a
soft mute and reports when it has reached zero, and this unit then mutes the
RF drive, so the carrier is never cut while the envelope is still high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 78

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and core reset.
   * - ``tx_mute``
     - in
     - Mute pin, asynchronous.
   * - ``pa_fault``
     - in
     - Fault pin, asynchronous.
   * - ``cfg_mute``
     - in
     - ``CTRL.mute``.
   * - ``bist_active``
     - in
     - Memory BIST owns the macros.
   * - ``env_at_zero``
     - in
     - The envelope ramp has reached zero.
   * - ``irq_pending``
     - in
     - From the register file.
   * - ``env_mute``
     - out
     - Ramp the envelope down.
   * - ``hard_mute``
     - out
     - Mute both outputs at once, without a ramp.
   * - ``rf_mute``
     - out
     - Mute the RF drive.
   * - ``fault``
     - out
     - ``STATUS`` [4].
   * - ``muted``
     - out
     - ``STATUS`` [5].
   * - ``irq``
     - out
     - Interrupt pin.

Operation
---------

``tx_mute`` and ``pa_fault`` pass one two-bit ``sync_2ff``, so they act 2
to 3 cycles after they change at the pin. The outputs are then formed as
follows.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``env_mute``
     - ``cfg_mute`` or synchronized ``tx_mute``
   * - ``hard_mute``
     - synchronized ``pa_fault`` or ``bist_active``
   * - ``rf_mute``
     - ``hard_mute``, or ``env_mute`` and ``env_at_zero``
   * - ``fault``
     - synchronized ``pa_fault``
   * - ``muted``
     - ``rf_mute``
   * - ``irq``
     - ``irq_pending``, registered

A soft mute (``tx_mute`` or ``CTRL.mute``) raises ``env_mute`` at once.
``rf_mute`` follows in the cycle in which the envelope path reports zero.
When the soft mute is released, ``rf_mute`` falls in the same cycle, while
the envelope ramps back up from zero. A fault or BIST raises ``hard_mute``
and ``rf_mute`` together, without waiting for the ramp, and ``rf_mute``
falls with them unless a soft mute has by then brought the envelope to
zero.

``env_mute``, ``hard_mute`` and ``rf_mute`` are combinational from
registers in this unit and the envelope path, and their users register them.
``irq`` is one cycle behind ``irq_pending``.

Reset
-----

The core reset clears both synchronizers and ``irq``. During and right after
reset the mute outputs follow ``cfg_mute``, ``bist_active`` and
``env_at_zero`` alone, until the pins have passed the synchronizer.
