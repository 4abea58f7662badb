Integration notes
=================

Argentite-EXC sits between the baseband source, the transmitter's RF and
envelope DACs, a feedback ADC on the transmitter output, and a host on SPI.
This guide gives what the chip expects from the board around it and the
order in which you bring it up. The pins and package are listed in
:doc:`pinout`, the registers and what each port does in :doc:`interface`,
and the test modes in :doc:`test`. Timing figures are release 2.2's, from
its whole sign-off ``signoff-12`` and its hand-off, unless another run is
named. Release 1.4 has the same interface timing limits, with its own
figures in ``runs/release-1.4.rst``.

Board
-----

Every output is a 30 mA pad and was timed into a lumped load of 8 pF,
traces included, with no termination. Keep each output net below that load.
A series resistor or a longer line adds delay that was not timed, which
matters most on the RF DAC bank. Inputs are 3.3 V CMOS.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Interface
     - Timing at the pins
     - Worst setup slack (slow)
     - Worst hold slack (fast)
   * - RF DAC, ``rfdac_data[13:0]`` against ``rfdac_clk``
     - data changes 0.5 to 3.5 ns after the rising edge
     - 0.032 ns
     - 0.059 ns
   * - Envelope DAC, ``envdac_data[11:0]`` against ``envdac_clk``
     - data valid 32 ns before the next rising edge
     - 44.508 ns
     - 0.139 ns
   * - ADC, ``adc_data[13:0]``, ``adc_ovr`` against ``adc_dclk``
     - valid 9 ns after the rising edge at the latest, held 0 ns
     - 5.449 ns
     - 0.610 ns
   * - Link, ``bb_frame``, ``bb_i``, ``bb_q`` against ``bb_clk``
     - valid 16 ns after the rising edge at the latest, held 0 ns
     - 19.262 ns
     - 0.655 ns
   * - SPI, ``spi_mosi``, ``spi_cs_n``, ``spi_miso`` against ``spi_sclk``
     - 50 ns each way
     - 42.463 ns
     - 0.349 ns

The RF DAC bank leaves almost no margin: 32 ps of setup at the slow
corner and 59 ps of hold at the fast corner. The data registers and the
clock's output pad hang on one clock leaf, so route ``rfdac_clk`` and
``rfdac_data[13:0]`` as one length-matched bus to the converter, with equal
loads. The envelope DAC data and clock are both launched by the envelope
clock, so they move together.

The ADC is clocked from ``adc_sclk`` (``clk_core`` divided by 2, 50 MHz)
and returns its data clock on ``adc_dclk``. The demodulator takes at most
one sample every second core cycle, so an ADC on a clock of its own, even
0.5% fast, overflows the 8-word ADC FIFO and sets ``STATUS`` [2]. The chip
testbench's run ``capture`` shows the overflow flag with the converter at
52.6 MS/s.

``test_mode`` and ``scan_en`` must be tied low on a transmitter board.

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Timed range
     - Pads
   * - ``VDD``, ``VSS`` (core)
     - 1.2 V
     - 1.08 to 1.32 V
     - five each
   * - ``IOVDD``, ``IOVSS`` (pads)
     - 3.3 V
     - 3.0 to 3.6 V
     - five each

Two ``IOVDD`` and two ``IOVSS`` pads flank the RF DAC bank (pins 41, 42,
58 and 59). Decouple them next to the package, because the 15 outputs of
that bank switch together every 10 ns. Release 2.2 draws 80.5 mW at the
typical corner in the chip testbench's workload, 56.7 mW of it in the
pads and 23.8 mW in the core, with a static drop of 0.16% on the worse
core rail (run ``signoff-12``). Release 1.4, without the clock gates,
draws 98.8 mW with 42.1 mW in the core and a drop of 0.23% (run
``signoff-l14``).

The design adds no rule on the order of the core and IO supplies. Hold
``rst_n`` low until both supplies are within range and ``clk_core`` runs. Memories
power up with random contents, and nothing read from one reaches a DAC
output before it has been written.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``clk_core``
     - pin, the transmitter's reference
     - 100 MHz
     - Clocks everything not listed below, and every memory.
   * - ``rfdac_clk``
     - ``clk_core`` forwarded
     - 100 MHz
     - In phase with ``clk_core``; one RF drive sample a cycle.
   * - ``envdac_clk``
     - ``clk_core`` divided by 8
     - 12.5 MHz
     - One envelope sample a cycle, on the forward chain's sample slot.
   * - ``adc_sclk``
     - ``clk_core`` divided by 2
     - 50 MHz
     - ADC sample clock; no data is timed against it.
   * - ``adc_dclk``
     - pin, from the ADC
     - 50 MHz
     - Asynchronous to ``clk_core``; crosses through the ADC FIFO.
   * - ``bb_clk``
     - pin, from the baseband source
     - 24.576 MHz
     - Asynchronous; crosses through the 16-word link FIFO. The source may
       run up to 0.5% off nominal when the rate loop is on.
   * - ``spi_sclk``
     - pin, from the host
     - up to 10 MHz
     - Asynchronous; mode 0, runs only inside frames, and ``spi_cs_n``
       must stay high at least 100 ns between frames.

Resets
------

``rst_n`` resets every domain at once and is released in each domain by
its own synchronizer on the second edge of its clock, so each interface
clock must run for its domain to leave reset. The host can reset the link
and the feedback path alone through ``SOFT_RESET``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Domain
     - Reset by
     - Effect
   * - core (``clk_core``)
     - ``rst_n``
     - Every core register and the register map to reset values. Memory
       contents are kept, and ``u_bins`` is cleared by hardware in 512
       cycles after the release.
   * - link (``bb_clk`` and its core side)
     - ``rst_n``, ``SOFT_RESET`` [0]
     - Deserializer, both sides of the link FIFO, interpolator and rate
       loop. Both outputs are muted while it is held, and the forward chain
       carries zeros until the FIFO reaches its fill target again.
       Estimation pauses until the envelope is back at full gain.
   * - feedback (``adc_dclk`` and its core side)
     - ``rst_n``, ``SOFT_RESET`` [1]
     - ADC registers, both sides of the ADC FIFO, demodulator and the
       estimator's sample counts. Estimation pauses until the demodulator
       has given 16 results after the release, and accumulation resumes
       once the reference delay memory has been filled again.
   * - SPI frame (``spi_sclk``)
     - ``rst_n``, ``spi_cs_n`` high
     - Bit counter and shift register. The request toggle and held words
       are reset by ``rst_n`` alone, so a frame cut short writes nothing.

No port accepts a transfer while its logic is in reset, and the first
frame, sample or SPI access that starts in the first cycle after a reset
ends is accepted. The chip testbench's runs ``chip_reset``, ``link_reset``
and ``fb_reset`` apply each reset in mid-traffic.

Bring-up
--------

#. Apply both supplies with ``rst_n`` low, then start ``clk_core``, the
   ADC's data clock and the baseband bit clock.
#. Release ``rst_n``. The envelope output stays at zero until the chain
   runs, and correction is off. The RF drive carries the carrier from the
   write of ``CARRIER_W`` (step 5), and ``STATUS`` [5] reads 0.
#. Read ``ID`` (0x41524731) to check the SPI path.
#. Optionally run the memory BIST (:doc:`test`): write 1 to ``BIST`` [0],
   wait 20,508 cycles or for ``STATUS`` [8], and check that ``BIST``
   [22:16] reads 0.
#. Write ``CARRIER_W`` for the station's carrier, ``RATE_STEP`` for the
   source rate (the reset value gives 200 kS/s), ``ENV_DELAY`` for the
   transmitter's path difference between envelope and RF, and
   ``RAMP_STEP``.
#. Load a table: write 1 to ``UPDATE`` [1] for a unity table in the shadow
   copy, or write its 512 entries through the shadow window, then write 1
   to ``UPDATE`` [2] to swap it in. Only then set ``CTRL.correct_en``.
#. Start the baseband source, then set ``CTRL.run``, and ``CTRL.loop_en``
   if the source is not locked to ``clk_core``. The envelope ramps up at
   ``RAMP_STEP`` once its delay memory has been filled (256 samples).

With its reset gains the rate loop settles in about 10 ms, by the model
run ``python3 model/interpolator.py loop``. For a source within a few
hundred ppm of nominal, proportional and integral shifts of 7 and 15 in
``RATE_LOOP`` cut the ripple of the step about sevenfold in the same model
run. For a source 0.5% off, the chip testbench's run ``rate_offset`` uses
shifts of 2 and 6 (``RATE_LOOP`` = 0x862) and holds the FIFO fill between
6 and 11 words.

Adaptive correction
-------------------

The estimator compares the demodulated feedback with the delayed reference
and learns a new table in the shadow copy. Two settings come first:

``FB_PHASE``
  The RF and feedback NCOs start from separate resets, so the phase of the
  feedback against the reference depends on when each reset ended. Set
  ``FB_PHASE`` again after every core or feedback reset, for example from
  the mean of the bin phase sums read with correction off.

``LOOP_DELAY``
  The delay from reference to feedback in 3.125 MS/s samples, set by the
  transmitter and the board. Change it only with ``CTRL.estimate_en`` at 0.

A learning cycle is then:

#. Set ``CTRL.estimate_en`` and let the bins fill.
#. Write 1 to ``UPDATE`` [0]. The update engine writes ``old - step``
   into the shadow table for every bin with at least the minimum count of
   ``EST_CFG`` and copies the other entries. The step is the bin's mean
   error scaled by mu as ``EST_CFG`` gives it (:doc:`interface`). Feedback
   samples that arrive meanwhile are counted in ``DROPPED``.
#. Wait for ``STATUS`` [6], then write 1 to ``UPDATE`` [2]. The swap takes
   effect at the next sample slot, clears the bins without write-back, and
   accumulation resumes after ``LOOP_DELAY`` samples, so an error measured
   with the old table is never applied to the new one.

A swap requested while an update or fill runs waits until it ends. Change
``EST_CFG`` and ``LOOP_DELAY`` only between updates. You can leave
``CTRL.estimate_en`` set across a mute, a fault trip, a link or feedback
soft reset or a stop of ``CTRL.run``. Estimation pauses and resumes by
itself once the chain runs, the envelope is back at full gain and the
demodulator has given 16 results after the stop or reset, about 5 us
(:doc:`interface`, "Estimation pauses").

Mute and fault
--------------

``tx_mute`` and ``CTRL.mute`` ramp the envelope down at ``RAMP_STEP`` and
mute the RF drive once the envelope has reached zero, so the carrier is
never cut while the envelope is high. ``pa_fault``, a held link soft reset
and memory BIST mute both outputs at once, without a ramp. Both pins pass
two-flop synchronizers: hold each level for at least two ``clk_core``
cycles, since a shorter pulse may be missed. ``STATUS`` [5] reads 1 while
the RF drive is muted. Estimation pauses during a mute or a trip and the
ramp after it.

From release 1.3 a ``pa_fault`` pulse of 20 ns or more trips a flag that
keeps both outputs muted after the pin falls, until the host writes 1 to
``STATUS`` [4] (:doc:`interface`, "Power-amplifier fault"). Enable
``IRQ_ENABLE`` [4] so that a trip interrupts the host, find and clear the
fault on the amplifier, then clear the flag. A clear written while the pin
is still high is lost, so read ``STATUS`` [4] again after it. The chip
testbench's run ``mute_fault`` covers the ramped mute, the trip with a
two-cycle pulse, the clear and the interrupt.

Clock gating
------------

From release 2.0 the core clock stops to registers that keep their
value: 125 clock gates in the core in release 2.2 (123 in release 2.0),
each opened by its unit's own enable. Most of the core's flops then take
an edge only when they load, which took release 2.0's core from 42.6 to
22.5 mW on the workload. The gates change nothing at the pins: in release
2.0 every output and every SPI read word was the same as release 1.3's
on every cycle, ``REVISION`` aside. The board needs nothing new for it.
Keep ``scan_en`` low in operation, because it opens every gate. Core
current is then lower and follows the traffic more closely, since a unit
draws clock power only on the edges where its registers load. The supply
decoupling given above was sized for release 1.3's higher current.

Test access
-----------

Scan and memory BIST are described in :doc:`test`. Scan needs
``test_mode`` and ``scan_en`` and borrows ``adc_data[5:0]`` as scan inputs
and ``envdac_data[5:0]`` as scan outputs, so a tester must reach those
pins. Memory BIST needs only SPI and ``clk_core``, and can run on the
transmitter board with both outputs muted while it runs.
