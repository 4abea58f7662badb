Clocks and resets
=================

``clock_control`` derives every clock and reset of the core from the clock
and reset pads. All logic is rising-edge. In operation (``test_mode`` low)
the core runs on ``clk_core``, three interface domains run on their own pad
clocks, and two clocks are divided from ``clk_core``. With ``test_mode``
high, clock muxes put every domain on ``clk_core`` and every reset follows
``rst_n`` directly, so scan sees one clock and a controllable reset.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Output
     - Source in operation
     - With ``test_mode``
     - Cells
   * - ``clk``
     - ``clk_core``
     - ``clk_core``
     - none
   * - ``clk_env``
     - bit 2 of the slot counter, 12.5 MHz
     - ``clk_core``
     - ``u_clk_env_buffer``, ``u_clk_env_mux``
   * - ``envdac_clk``
     - ``clk_env``
     - ``clk_core``
     - ``u_envdac_clk_buffer``
   * - ``adc_sclk``
     - bit 0 of the slot counter, 50 MHz
     - ``clk_core``
     - ``u_adc_sclk_buffer``, ``u_adc_sclk_mux``
   * - ``rfdac_clk``
     - ``clk_core``, in phase
     - ``clk_core``
     - ``u_rfdac_clk_buffer``
   * - ``clk_bb``
     - ``bb_clk``
     - ``clk_core``
     - ``u_clk_bb_mux``
   * - ``clk_adc``
     - ``adc_dclk``
     - ``clk_core``
     - ``u_clk_adc_mux``
   * - ``clk_spi``
     - ``spi_sclk``
     - ``clk_core``
     - ``u_clk_spi_mux``

Each mux is a ``clock_mux`` whose kit cell is ``u_mux`` inside it, so the
select pin of the ``clk_env`` mux is ``u_clock_control/u_clk_env_mux/u_mux/S``
in the hierarchy. The buffers are ``sg13g2_buf_2`` after a divider and
``sg13g2_buf_4`` before a pad. Define each divided clock on the output pin
of its buffer (``X``), never on the counter register, and each forwarded
clock on its output port.

Slot counter
~~~~~~~~~~~~

A 3-bit counter on ``clk`` counts 0 to 7 and wraps. It is reset to 0 by
``rst_core_n`` and keeps counting in ``test_mode``. ``slot_start`` is high
while the counter is 0, one cycle in eight, and marks the first cycle of a
sample slot.

``clk_env`` is bit 2 of the counter: low while the counter is 0 to 3 and
high while it is 4 to 7. It rises just after the ``clk_core`` edge at which
the counter goes from 3 to 4, the fourth edge after the one at which
``slot_start`` rises. A register on ``clk_env`` therefore takes its data at
that edge, in the middle of the slot. The path from a ``clk`` register to a
``clk_env`` register is timed as a single cycle.

``adc_sclk`` is bit 0 of the counter. It rises at every edge at which the
counter becomes odd, with no data relative to it.

Forwarded clocks
~~~~~~~~~~~~~~~~

``rfdac_clk`` is ``clk_core`` through one buffer to its pad, in phase with
the RF DAC data registers. Those registers and ``u_rfdac_clk_buffer`` must
hang on one leaf of the clock tree, so a single buffer is all the clock
path contains. Each data bit then passes an ``output_delay`` chain before
its pad so that it changes 0.5 to 3.5 ns after ``rfdac_clk`` at the pins.

``envdac_clk`` is ``clk_env`` through one buffer to its pad, so the
envelope DAC sees the same edge as the envelope output registers.

RF DAC data delay
~~~~~~~~~~~~~~~~~

``output_delay`` puts a fixed chain on each of ``WIDTH`` bits: ``STAGES``
cells of ``sg13g2_dlygate4sd2_1``, then ``TRIM`` cells of
``sg13g2_dlygate4sd1_1``, then one ``sg13g2_buf_2`` that drives the pad. The
instances are ``g_bit[i].g_stage[j].u_delay``, ``g_bit[i].g_trim[j].u_delay``
and ``g_bit[i].u_driver``. The defaults are 7 stages and 1 trim cell, the
chain that the east strip run (run record "RF DAC east strip alone")
found to fit both corners, with 0.040 ns of setup slack at the slow corner
and 0.046 ns of hold slack at the fast corner into 8 pF. A chain of one
cell type does not fit, because its delay scales between corners as the
pad's does.

The chain and the RF DAC registers must be kept through synthesis and
repair (dont_touch). The placed design with its clock tree decides the
final value.

Resets
------

Every reset is asserted asynchronously and released on the second rising
edge of its clock after the request ends (``reset_sync``). The soft reset
requests ``link_reset`` and ``fb_reset`` are register outputs of the core
domain. With ``test_mode`` high the requests are ignored and every reset
equals ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 18 62

   * - Reset
     - Clock
     - Asserted by
     - What it does alone
   * - ``rst_core_n``
     - ``clk``
     - ``rst_n``
     - Sets every core register to its reset value, including the register
       map, the slot counter and both dividers, the BIST controller and
       collars, the precorrector, the envelope and RF outputs and the
       estimator. Memory contents are kept. The slot counter restarts at 0,
       so the first cycle after release has ``slot_start`` high.
   * - ``rst_bb_n``
     - ``clk_bb``
     - ``rst_n``, ``link_reset``
     - Holds the link deserializer and the write side of the link FIFO.
       Frames are ignored while it is held.
   * - ``rst_link_n``
     - ``clk``
     - ``rst_n``, ``link_reset``
     - Holds the read side of the link FIFO, the interpolator with its rate
       loop, the forward rect-to-polar converter, the phase unwrap and the
       polar filter. The forward chain restarts from an empty history, and
       the outputs carry the zeros that the empty chain produces.
   * - ``rst_adc_n``
     - ``clk_adc``
     - ``rst_n``, ``fb_reset``
     - Holds the ADC input registers and the write side of the ADC FIFO.
       Samples are dropped while it is held.
   * - ``rst_fb_n``
     - ``clk``
     - ``rst_n``, ``fb_reset``
     - Holds the read side of the ADC FIFO, the feedback demodulator and
       the estimator's sample counts. Accumulation pauses until the
       reference delay memory has been filled again.

A soft reset asserts both sides of its FIFO at once and releases each in
its own domain, so both pointers start from zero together. The core side
releases two ``clk`` edges after the request falls, the interface side two
of its own clock edges after.

The request reaches the asynchronous clear of the synchronizers in another
clock domain, so the constraints treat ``link_reset`` to ``clk_bb`` and
``fb_reset`` to ``clk_adc`` as asynchronous. Only the release is timed,
inside each domain.
