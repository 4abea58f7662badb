Argentite-EXC interface
=======================

Argentite-EXC is seen from the board through 60 signal pads and 20 supply
pads. This guide gives what you observe at each of them, the SPI register
map, the memory windows, and the outcome whenever two requests meet on one
address or resource. Everything that the testbench checks is stated here
once.

Ports
-----

All inputs are 3.3 V CMOS through ``sg13g2_IOPadIn``; all outputs use
``sg13g2_IOPadOut30mA``. Buses are two's complement unless the table says
otherwise, most significant bit first on serial lines.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - own
     - 100 MHz core clock. Everything but the four interface domains runs on it.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts every domain at once, released
       synchronously in each domain.
   * - ``test_mode``
     - in
     - static
     - 1 puts every clock domain on ``clk_core`` and makes ``rst_n`` drive
       every reset directly, for scan. Hold at 0 in operation.
   * - ``scan_en``
     - in
     - ``clk_core``
     - Scan shift enable (with ``test_mode`` = 1). Hold at 0 in operation.
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, mode 0, up to 10 MHz.
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI chip select, active low. High resets the frame logic, except in
       test mode, where only ``rst_n`` does.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge of ``spi_sclk``.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changes just after the rising edge of ``spi_sclk`` and
       is sampled by the host on the next rising edge; low outside read
       data.
   * - ``irq``
     - out
     - ``clk_core``
     - Interrupt, active high: any ``STATUS`` bit 0 to 9 that is set and
       enabled in ``IRQ_ENABLE``.
   * - ``tx_mute``
     - in
     - async
     - 1 ramps the envelope down and then mutes the RF drive. Estimation
       pauses during the mute and the ramp after it.
   * - ``pa_fault``
     - in
     - async
     - 1 trips the fault flag, which mutes both outputs at once, without a
       ramp, until the host clears ``STATUS`` [4] (see `Power-amplifier
       fault`_). A pulse of at least 20 ns (two ``clk_core`` cycles)
       always trips it.
   * - ``bb_clk``
     - in
     - own
     - Baseband link bit clock, 24.576 MHz.
   * - ``bb_frame``
     - in
     - ``bb_clk``
     - High for one bit clock with the most significant bit of a sample.
   * - ``bb_i``, ``bb_q``
     - in
     - ``bb_clk``
     - I and Q, 16 bits each, serial, sampled on the rising edge.
   * - ``adc_dclk``
     - in
     - own
     - ADC data clock, 50 MHz, from the converter.
   * - ``adc_data[13:0]``
     - in
     - ``adc_dclk``
     - ADC sample, two's complement, sampled on the rising edge.
   * - ``adc_ovr``
     - in
     - ``adc_dclk``
     - ADC overrange flag.
   * - ``adc_sclk``
     - out
     - ``clk_core``
     - ADC sample clock, ``clk_core`` divided by 2.
   * - ``rfdac_data[13:0]``
     - out
     - ``rfdac_clk``
     - RF drive sample, two's complement, one per ``clk_core`` cycle. Data
       changes 0.5 to 3.5 ns after the rising edge of ``rfdac_clk``.
   * - ``rfdac_clk``
     - out
     - ``clk_core``
     - ``clk_core`` forwarded in phase.
   * - ``envdac_data[11:0]``
     - out
     - ``envdac_clk``
     - Envelope sample, unsigned, one per 8 cycles, changes on the rising
       edge of ``envdac_clk``.
   * - ``envdac_clk``
     - out
     - ``clk_core``
     - 12.5 MHz, ``clk_core`` divided by 8.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the six chains enter on
``adc_data[5:0]`` and leave on ``envdac_data[5:0]``.

Clock domains and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset sources
     - What the reset does
   * - core
     - ``clk_core``
     - ``rst_n``
     - Every register of the core to its reset value, including the register
       map. Memory contents are kept; ``u_bins`` is cleared by hardware once
       the reset ends (512 cycles).
   * - link
     - ``bb_clk``
     - ``rst_n``, ``SOFT_RESET.link``
     - The deserializer and the write side of the link FIFO. Frames are
       ignored while it is held.
   * - link, core side
     - ``clk_core``
     - ``rst_n``, ``SOFT_RESET.link``
     - The read side of the link FIFO, the interpolator and the rate loop.
       The forward chain restarts from an empty history and waits for the
       FIFO to reach the fill target again. Until then the chain sees zeros.
       The estimator pauses while the link is held and until the envelope
       is back at full gain.
   * - feedback
     - ``adc_dclk``
     - ``rst_n``, ``SOFT_RESET.fb``
     - The ADC input registers and the write side of the ADC FIFO. Samples
       are dropped while it is held.
   * - feedback, core side
     - ``clk_core``
     - ``rst_n``, ``SOFT_RESET.fb``
     - The read side of the ADC FIFO, the demodulator, and the estimator's
       sample counts. Estimation pauses until the demodulator has given 16
       results after the release, and accumulation restarts once the
       reference delay memory has been filled again.
   * - SPI frame
     - ``spi_sclk``
     - ``rst_n``, ``spi_cs_n`` high
     - The bit counter and shift register. The request toggle and the held
       words are reset by ``rst_n`` only.

A soft reset bit holds its domain in reset for as long as it reads 1. The
other domains keep running, so a link reset leaves the feedback path and
SPI working. While the link is held in reset both outputs are muted at
once, as on a fault (``STATUS`` [5] reads 1), and estimation pauses. After
the release the forward chain carries zeros until the FIFO reaches its
fill target, and the envelope ramps back up at ``RAMP_STEP``. Estimation
resumes with both sample counts restarted once the envelope is back at
full gain. No port accepts a transfer while the logic behind it is in
reset: a frame that starts on the link, or an ADC sample that arrives, while
its domain is held is dropped, and an SPI frame during ``rst_n`` does
nothing. The first frame, sample or SPI access that starts in the first
cycle after a reset ends is accepted.

Power-amplifier fault
---------------------

``pa_fault`` passes a two-flop synchronizer. The synchronized fault sets
the trip flag, and while either is set both outputs are muted at once,
without a ramp, and ``STATUS`` [4] and [5] read 1. The flag stays set
after the pin falls, so a fault shorter than the host's poll is still
seen, and the transmitter does not drive into the fault again. A pulse of
at least 20 ns (two ``clk_core`` cycles) is always sampled by the
synchronizer and trips the flag. Shorter pulses may trip it or not.

You clear the flag by writing 1 to ``STATUS`` [4]. A set beats a clear: a
clear written while the pin is still high leaves the flag set, and you
must write it again after the pin has fallen. Once the flag is clear the
outputs resume as they did in release 1.2 when the pin fell. Estimation
pauses from the trip until the envelope has ramped back to full gain
after the clear. With ``IRQ_ENABLE`` [4] set, ``irq`` is high while the
flag is set. The core reset (``rst_n``) clears the flag. In release 1.2 and
before, ``STATUS`` [4] was live and the outputs resumed as soon as the pin
fell.

Estimation pauses
-----------------

With ``CTRL.estimate_en`` set, the estimator runs only while all of these
hold:

* ``CTRL.run`` is 1 and no BIST runs,
* ``SOFT_RESET.link`` is 0,
* no soft mute is requested (``CTRL.mute`` and ``tx_mute`` are 0),
* the fault flag and ``pa_fault`` are clear,
* the envelope gain is at full (unity), which after any mute it reaches
  by ramping at ``RAMP_STEP`` per slot, and
* the feedback demodulator has given 16 results since ``CTRL.run`` last
  rose, BIST last ended or ``SOFT_RESET.fb`` was last released (about
  5 us at 3.125 MS/s).

While any of them fails, the estimator's sample counts are held at zero,
nothing is written into the reference delay memory, and no feedback sample
is accumulated. A sample in flight is abandoned. When all of them hold
again, both counts restart together, as after a write that sets
``CTRL.estimate_en``, and the first ``LOOP_DELAY`` feedback samples after
the restart are not accumulated. You can therefore leave
``CTRL.estimate_en`` set across a link soft reset, a stop of ``CTRL.run``,
a mute, a fault trip or a feedback soft reset. Estimation resumes by
itself once the chain runs, the envelope is back at full gain and the
demodulator has refilled, and the pairs are those of an uninterrupted
run. After a feedback soft reset, find ``FB_PHASE`` again, since the
feedback NCO restarts. A write of ``FB_PHASE`` restarts nothing. Samples
not taken during a pause are not counted in
``DROPPED``, and no ``STATUS`` bit shows the pause.

SPI frames
----------

A frame starts with ``spi_cs_n`` falling and carries, most significant bit
first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Write (command 0x02)
     - Read (command 0x03)
   * - 0 to 7
     - command
     - command
   * - 8 to 23
     - word address
     - word address
   * - 24 to 31
     - data 31 to 24
     - turnaround, ``spi_mosi`` ignored
   * - 32 to 55
     - data 23 to 0
     - read data 31 to 8 on ``spi_miso``
   * - 56 to 63
     -
     - read data 7 to 0 on ``spi_miso``

A write takes effect once all 56 bits have been received. A frame that ends
earlier writes nothing. A read is issued after bit 23. Data bit 31
appears on ``spi_miso`` just after the rising edge that samples frame bit
31 (the last turnaround bit), and each following bit just after the rising edge at which
the host sampled the one before. Any other command is ignored and ``spi_miso`` stays low. A frame makes at
most one access, and bits after the 64th are ignored. A read whose answer
has not reached the SPI side by frame bit 31 returns 0. The core
answers every access within 40 ``clk_core`` cycles, well inside the
800 ns turnaround at 10 MHz. ``spi_cs_n`` must stay high for at least
100 ns between frames.

Register map
------------

Word addresses. Unused bits read 0. W1C bits are cleared by writing 1.
Sticky bits whose source is a level (``STATUS`` [1], [2], [7], [8]) are set
on the rising edge of the source. A set in the same cycle as a clearing
write wins. Command bits (``UPDATE`` [3:0], ``CAPTURE`` [8], ``BIST`` [0])
read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x41524731
     - Design identifier.
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``run`` starts the forward and feedback chains. [1]
       ``correct_en`` applies the active table. [2] ``estimate_en``
       accumulates errors into ``u_bins``, with the pauses given in
       `Estimation pauses`_. [3] ``loop_en`` enables the rate loop. [4]
       ``mute`` ramps the envelope down and mutes the RF drive. Estimation
       pauses during the mute and the ramp after it.
   * - 0x02
     - ``SOFT_RESET``
     - RW
     - 0
     - [0] ``link`` holds the link domain in reset. [1] ``fb`` holds the
       feedback domain in reset.
   * - 0x03
     - ``STATUS``
     - RO, W1C
     - 0
     - Sticky, W1C: [0] link FIFO underflow, [1] link FIFO overflow, [2] ADC
       FIFO overflow, [3] ADC overrange, [6] update or fill done, [7]
       capture done, [8] BIST done, [9] memory access refused, [4] PA
       fault trip (set while ``pa_fault`` is high, a clear then has no
       effect). Live: [5] muted, [16] active table, [17] swap pending, [18] update
       busy, [19] fill busy, [20] capture busy, [21] BIST busy.
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [9:0] enables for ``STATUS`` [9:0].
   * - 0x05
     - ``RATE_STEP``
     - RW
     - 0x10624DD3
     - Resampler step per 12.5 MS/s output, in units of 2^-32 of an
       800 kS/s input interval. The input rate is ``RATE_STEP`` x
       12.5 MHz / 2^34; the reset value gives 200 kS/s.
   * - 0x06
     - ``RATE_LOOP``
     - RW
     - 0x000008A4
     - [3:0] proportional shift, [7:4] integral shift, [11:8] fill target
       in FIFO words.
   * - 0x07
     - ``STEP_NOW``
     - RO
     - 0x10624DD3
     - The step in use, after the rate loop's trim.
   * - 0x08
     - ``LINK_STATUS``
     - RO
     - 0
     - [4:0] link FIFO fill seen from the core.
   * - 0x09
     - ``SAMPLE_COUNT``
     - RO, write clears
     - 0
     - Baseband samples taken from the link FIFO, wrapping at 2^32. A
       sample taken in the cycle of the clearing write is counted. A link
       soft reset does not clear it.
   * - 0x0A
     - ``CARRIER_W``
     - RW
     - 0
     - Carrier NCO word; carrier frequency = ``CARRIER_W`` x 100 MHz / 2^32.
   * - 0x0B
     - ``FB_PHASE``
     - RW
     - 0
     - [15:0] phase offset of the feedback NCO, full circle = 2^16.
   * - 0x0C
     - ``ENV_DELAY``
     - RW
     - 0
     - [13:6] integer envelope delay in samples (0 to 255), [5:0] fraction
       in 1/64 sample.
   * - 0x0D
     - ``RAMP_STEP``
     - RW
     - 0x10
     - [7:0] mute ramp step per envelope sample, in 1/32768 of full gain.
   * - 0x0E
     - ``LOOP_DELAY``
     - RW
     - 0
     - [7:0] feedback alignment in 3.125 MS/s samples. Every value from 1
       to 255 works whatever the phase of the feedback against the
       reference. With 0, a sample is taken only when its reference was
       written first, which depends on that phase.
   * - 0x0F
     - ``EST_CFG``
     - RW
     - 0x00100040
     - [7:0] step size mu: an update moves the gain by mu/128 of the
       bin's relative amplitude error and the phase by mu/256 of its phase
       error. [27:16] minimum count per bin (0 acts as 1).
   * - 0x10
     - ``UPDATE``
     - W, RO
     - 0
     - Write 1 to [0] to start an update, [1] to start a unity fill of the
       shadow table, [2] to request a swap, [3] to clear ``u_bins``. Reads
       give [16] active table, [17] swap pending, [18] update busy, [19]
       fill busy. Each write starts every command whose bit is 1 once, and
       nothing more follows from it however long SPI stays idle. A write to
       any other address, a table entry included, starts no command. A
       unity fill writes the 512 shadow entries in 512 cycles, plus a cycle
       for each SPI table access during it. A clear sweeps the 512 bins in
       512 cycles, as after reset, and feedback samples that arrive during
       the sweep are not accumulated. If one write sets [0] and [3], the
       clear runs first and the update then finds every bin empty.
   * - 0x11
     - ``DROPPED``
     - RO
     - 0
     - [15:0] feedback samples dropped while an update walked, saturating;
       cleared when an update starts.
   * - 0x12
     - ``CAPTURE``
     - RW
     - 0
     - [1:0] reference source (0 interpolator I/Q, 1 filtered magnitude and
       phase, 2 precorrector envelope and phase), [5:4] feedback source (0
       raw ADC, 1 demodulated magnitude and phase). Write 1 to [8] to arm.
       Reads give [16] busy, [17] done. With both selects at no source
       (reference 3, feedback 2 or 3), done rises in the cycle after the
       arm, or stays high if it was high, so ``STATUS`` [7] is set only
       when done was low.
   * - 0x13
     - ``BIST``
     - W, RO
     - 0
     - Write 1 to [0] to start. Reads give [8] busy, [9] done, [22:16] fail
       by macro: ``u_table0``, ``u_table1``, ``u_bins``, ``u_refdelay``,
       ``u_envdelay``, ``u_capref``, ``u_capfb``. A start clears [9] and
       [22:16]. The fail bits read 0 until the last march ends and then
       hold that run's result until the next start.
   * - 0x14
     - ``BIST_CYCLES``
     - RO
     - 0
     - [15:0] cycles from start to done of the last BIST run.
   * - 0x15
     - ``REVISION``
     - RO
     - 0x00000500
     - [15:8] base-layer revision, [7:0] metal revision. Reads 0x0500 in
       release 2.2 and 0x0202 in release 1.4 (`Changes from earlier
       releases`_). Each bit is set by a pair of tie cells and a jumper on
       one metal layer, so a metal-only change can alter it. Before
       release 1.2, address 0x15 was unused and read 0.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Access
   * - 0x1000 to 0x11FF
     - Shadow correction table, entry = address [8:0]; [31:16] gain,
       unsigned, 0x8000 = 1.0; [15:0] phase, signed, full circle = 2^16
     - RW
   * - 0x1200 to 0x13FF
     - Active correction table, same format
     - RO; a write is refused and sets ``STATUS`` [9]
   * - 0x2000 to 0x23FF
     - ``u_bins``: address [9:1] = bin, address [0] = 0 for bits 31:0 and 1
       for bits 63:32; count [63:52], amplitude sum [51:26], phase sum
       [25:0], both signed
     - RO
   * - 0x3000 to 0x33FF
     - Reference capture buffer
     - RO
   * - 0x3400 to 0x37FF
     - Feedback capture buffer
     - RO

Other addresses read 0 and ignore writes. While BIST runs, every memory
window read returns 0, and every memory window write is refused and sets
``STATUS`` [9]. A table or capture word that has not been written since
power-up reads the macro's random power-up contents.

Shared resources
----------------

Table port B
  The update engine and SPI share port B of both tables. SPI has priority
  and the engine waits a cycle. An SPI write to a shadow entry that the
  running engine has not reached yet is overwritten when the engine gets
  there; you should not write the shadow table while an update or fill
  runs.

``u_bins``
  The accumulator, the update engine, SPI reads and the clear share the
  single port. Every access other than the accumulator's first writes back
  and invalidates the result register, so an SPI read returns the sums of
  every sample accepted before it. While the update engine walks, feedback
  samples are not accumulated and are counted in ``DROPPED``.

Table swap
  A swap request is held while an update or fill runs and takes effect at
  the next sample slot boundary after it. Both reads for one sample come
  from the same table. On every swap ``u_bins`` and the result register are
  cleared without write-back, and accumulation resumes once ``LOOP_DELAY``
  feedback samples have passed.

Capture and readback
  A read of a capture buffer while it is being written returns the word
  held at that address at the time of the read, old or new; the order is
  free. Read after ``CAPTURE`` done.

SPI during resets
  SPI and the register map work during a link or feedback soft reset.
  Status registers fed from the reset domain (``STEP_NOW``,
  ``LINK_STATUS``) read their reset values; ``SAMPLE_COUNT`` and the sticky
  ``STATUS`` bits keep their values.

BIST entry
  Starting BIST mutes both outputs at once, clears ``CTRL.correct_en``,
  and stops the estimator, capture and table reads before any macro
  changes mode. BIST also stops the interpolator and the demodulator. A
  source that keeps sending fills the link FIFO, which keeps its first 16
  words and sets ``STATUS`` [1], and the chain resumes with those words
  after BIST. A link soft reset after BIST restarts it from the current
  stream. After BIST, correction stays off until you enable it again, and
  ``u_bins`` is cleared. BIST started while an update runs ends the walk,
  and a swap requested during that update takes effect at the next sample
  slot boundary: ``STATUS`` [16] inverts and [17] reads 0.

Changes from earlier releases
-----------------------------

Releases 2.2 and 1.4 are delivered. Release 2.2 is laid out anew on the
mainline. Release 1.4 is release 1.3 changed in metal alone, on release
1.2's base layers. Both have the estimator of `Estimation pauses`_ and
differ from each other only where the table shows. The pinout, pads, die,
register map and memory windows are the same in every release.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 52

   * - Release
     - ``REVISION``
     - Core clock gates
     - Estimator
   * - 2.2
     - 0x0500
     - 125
     - pauses as in `Estimation pauses`_
   * - 2.1
     - 0x0400
     - 125
     - no wait for the demodulator after a stop, a BIST or a feedback
       reset, so the pairs after them are about two feedback samples off
   * - 2.0
     - 0x0300
     - 123
     - runs whenever ``CTRL.estimate_en`` is set and BIST is off
   * - 1.4
     - 0x0202
     - 28
     - pauses as in `Estimation pauses`_
   * - 1.3
     - 0x0201
     - 28
     - runs whenever ``CTRL.estimate_en`` is set and BIST is off

Where the estimator runs whenever ``CTRL.estimate_en`` is set, a link soft
reset or a stop of ``CTRL.run`` shifts its pairing by the samples that one
stream missed, or leaves no eligible pair, and a mute or a fault trip sums
the errors of the muted and ramping output into the bins. With these
releases, clear ``CTRL.estimate_en`` before any of them and set it again
once the chain runs at full gain. The clock gates change nothing that you
observe at a pin or through SPI. The PA fault trip flag of
`Power-amplifier fault`_ is in every release from 1.3.
