ADC capture
===========

``adc_capture`` registers the ADC's 14-bit sample and overrange flag at
every rising edge of ``adc_dclk`` and offers each pair to the write side of
``u_adc_fifo``, which carries it to ``clk_core``. It runs in the feedback
domain on ``clk_adc`` (``adc_dclk``, or ``clk_core`` in test mode) and is
reset by ``rst_adc_n``, which follows ``rst_n`` and ``SOFT_RESET.fb``.

Ports
-----

Every port is on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_adc`` and ``rst_adc_n``.
   * - ``adc_data``
     - in
     - 14
     - ADC sample, two's complement, from the pads.
   * - ``adc_ovr``
     - in
     - 1
     - ADC overrange flag, from the pad.
   * - ``wr_en``, ``wr_data``
     - out
     - 1, 15
     - One word offered to the FIFO: [14] overrange, [13:0] sample.
   * - ``wr_full``
     - in
     - 1
     - The FIFO has no free word.
   * - ``overflow``
     - out
     - 1
     - Sticky: a word was offered while the FIFO was full. Cleared only by
       reset.

Operation
---------

The input registers take ``adc_data`` and ``adc_ovr`` at every edge, with
nothing between the pads and their D inputs. A valid flag, cleared by
reset, is set at every edge. ``wr_en`` is the valid flag and ``wr_data``
the input registers, so from the second edge after reset one word is
offered in every cycle. The FIFO stores it unless ``wr_full`` is high, in
which case the word is lost and ``overflow`` is set at the same edge.

While ``rst_n`` is low no word is offered. The input registers have no
reset and keep sampling, but the valid flag stays clear. The sample taken
at the first edge after the reset ends is offered in the next cycle and
stored, as the FIFO's write side leaves reset with the same signal.

``overflow`` crosses to the core through ``u_adc_overflow_sync`` and sets
``STATUS`` [2] on its rising edge. Only a feedback or core reset clears it.
With the ADC on ``adc_sclk`` and the demodulator popping at the ADC rate
(see :doc:`feedback_demod`), the FIFO holds only the words in the pointer
crossing and does not fill.

Timing
------

A sample present at the pads at edge e is written into the FIFO at edge
e + 1 and becomes visible to the core two or three ``clk_core`` edges later
(see :doc:`link`).
