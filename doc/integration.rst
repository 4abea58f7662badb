Integration notes
=================

This guide is for the board and system engineers who put Argentite-EXC
into a transmitter. The pins, registers and memory windows are specified
in :doc:`interface`; here you find what the chip expects around it and the
order in which you bring it up.

Board
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Core supply
     - 1.2 V nominal on the five VDD and VSS pads (1.08 V to 1.32 V).
   * - IO supply
     - 3.3 V on the five IOVDD and IOVSS pads. Two IOVDD and two IOVSS pads
       flank the RF DAC bank; decouple them next to the package.
   * - Output loads
     - 8 pF at most on every output, traces included.
   * - ``clk_core``
     - 100 MHz, the transmitter's reference. The RF DAC data are timed
       against ``rfdac_clk``, which the chip forwards in phase, so route
       ``rfdac_clk`` and ``rfdac_data[13:0]`` as one matched bus.
   * - ADC
     - Clock the converter from ``adc_sclk`` (``clk_core`` divided by 2)
       and return its data clock on ``adc_dclk``. The demodulator takes at
       most one sample every second core cycle, so an ADC running on a
       clock of its own, even 0.5% fast, overflows the ADC FIFO.
   * - Baseband link
     - 24.576 MHz bit clock, one frame per sample, up to 200 kS/s. The
       source may run up to 0.5% off the nominal rate when the rate loop
       is on.
   * - SPI
     - Mode 0, up to 10 MHz, at least 100 ns of ``spi_cs_n`` high between
       frames.
   * - ``test_mode``, ``scan_en``
     - Tie low on a transmitter board.

Bring-up
--------

After power-up and ``rst_n`` every memory holds random data and both
outputs are muted. A typical sequence is:

#. Release ``rst_n`` with ``clk_core`` running. ``u_bins`` is cleared by
   hardware within 512 cycles.
#. Read ``ID`` (0x41524731) to check the SPI path.
#. Optionally run BIST: write 1 to ``BIST`` [0], wait for ``STATUS`` [8]
   (about 20,500 cycles) and check that ``BIST`` [22:16] reads 0.
#. Write ``CARRIER_W`` for the station's carrier, ``RATE_STEP`` for the
   source rate (the reset value is 200 kS/s), ``ENV_DELAY`` for the
   transmitter's path difference, and ``RAMP_STEP``.
#. Load a table: write 1 to ``UPDATE`` [1] (unity fill of the shadow) or
   write the 512 entries through the shadow window, then write 1 to
   ``UPDATE`` [2] to swap it in. Only then set ``CTRL.correct_en``.
#. Start the baseband source, then set ``CTRL.run`` and, if the source is
   not locked to ``clk_core``, ``CTRL.loop_en``. The envelope ramps up at
   ``RAMP_STEP`` once the envelope delay memory has been filled.

The rate loop's reset gains settle in about 10 ms. For a source within a
few hundred ppm of nominal, ``RATE_LOOP`` proportional and integral shifts
of 7 and 15 reduce the ripple of the step about sevenfold; for a source
0.5% off, shifts of 2 and 6 were used in the testbench's rate run.

Adaptive correction
-------------------

The estimator compares the demodulated feedback with the delayed
reference. Before it can learn, you calibrate two settings:

``FB_PHASE``
  The RF and feedback NCOs start from separate resets, so the phase of the
  feedback against the reference depends on when each reset ended. Set
  ``FB_PHASE`` again after every core or feedback reset, for example by
  reading the bin phase sums with correction off and subtracting their
  mean.

``LOOP_DELAY``
  The delay from the reference to the feedback, in 3.125 MS/s samples
  (the testbench's loop measures 10 to 11). Change it only with
  ``CTRL.estimate_en`` at 0.

A learning cycle is then:

#. Set ``CTRL.estimate_en`` and let the bins fill.
#. Write 1 to ``UPDATE`` [0]. The engine writes ``old - mu x error`` into
   the shadow table for every bin with at least the minimum count and
   copies the other entries. Feedback samples that arrive meanwhile are
   counted in ``DROPPED``.
#. Wait for ``STATUS`` [6], then write 1 to ``UPDATE`` [2]. The swap takes
   effect at the next sample slot, clears the bins without write-back, and
   accumulation resumes after ``LOOP_DELAY`` samples, so errors measured
   with the old table are never applied to the new one.

A swap requested while an update or fill runs waits until it ends. Change
``EST_CFG`` and ``LOOP_DELAY`` only between updates.

Mute and fault
--------------

``tx_mute`` and ``CTRL.mute`` ramp the envelope down at ``RAMP_STEP`` and
mute the RF drive once the envelope reaches zero. ``pa_fault``, a link soft
reset and BIST mute both outputs at once. ``STATUS`` [5] reads 1 while the
RF drive is muted, and ``STATUS`` [4] follows the synchronized
``pa_fault``.

Test
----

Memory BIST is started over SPI and runs on the functional clock; see
``doc/units/bist.rst``. Scan uses six chains that enter on
``adc_data[5:0]`` and leave on ``envdac_data[5:0]`` with ``test_mode`` and
``scan_en`` high; shift at up to 25 MHz on ``clk_core``. The 14 RF DAC
output registers are not on a chain, because a scan flop's longer
clock-to-output does not fit the RF DAC window; they drive their pads
directly, so a tester observes what they capture.
