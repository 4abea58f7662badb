SPI slave
=========

The SPI slave turns each frame on the SPI pins into at most one access for
the register file, and shifts the read data of that access back out on
``spi_miso``. It is clocked by ``clk_spi``, which is ``spi_sclk`` in
operation and ``clk_core`` in test mode, and uses the rising edge only. The
frame format is given in the Argentite-EXC interface guide, section SPI
frames. This page describes how the slave builds a request from a frame and
how the answer comes back across the clock boundary.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_spi``
     - in
     - 1
     - ``spi_sclk``, or ``clk_core`` in test mode.
   * - ``rst_n``
     - in
     - 1
     - Chip reset pin, active low, asynchronous. Not synchronized, because
       ``spi_sclk`` runs only inside frames.
   * - ``test_mode``
     - in
     - 1
     - 1 takes ``spi_cs_n`` out of the frame reset.
   * - ``spi_cs_n``
     - in
     - 1
     - Chip select. High holds the frame logic in reset.
   * - ``spi_mosi``
     - in
     - 1
     - Serial data in, most significant bit first.
   * - ``spi_miso``
     - out
     - 1
     - Serial read data. Low outside frame bits 32 to 63 of a read.
   * - ``req_toggle``
     - out
     - 1
     - Changes once for every request.
   * - ``req_write``
     - out
     - 1
     - 1 for a write request, 0 for a read.
   * - ``req_addr``
     - out
     - 16
     - Word address of the request.
   * - ``req_wdata``
     - out
     - 32
     - Write data of the last write request.
   * - ``ack_toggle``
     - in
     - 1
     - From the register file. Changes once for every completed request.
   * - ``rsp_rdata``
     - in
     - 32
     - Read data, held by the register file from the change of
       ``ack_toggle`` until the next request.

Frame logic
-----------

A 7-bit bit counter and a 32-bit shift register follow the frame. They are
reset asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low, and
leave reset as ``spi_cs_n`` falls, so the first rising edge of ``spi_sclk``
in a frame samples frame bit 0. The counter stops at 64, so edges past the
end of a read frame change nothing. The release of this reset against the
first ``spi_sclk`` edge is a recovery check in timing.

The edge that samples frame bit 7 decodes the command into two flags, one
for write (0x02) and one for read (0x03). The flags are part of the frame
logic. With any other command both stay low, no request is made and
``spi_miso`` stays low for the whole frame.

In test mode (``test_mode`` = 1) the frame logic is reset by ``rst_n`` alone,
so that scan controls it, and ``spi_cs_n`` acts as a plain data input.

Requests
--------

A request consists of the held words (``req_write``, ``req_addr``,
``req_wdata``) and a change of ``req_toggle``. These registers and the
acknowledge synchronizer are reset by ``rst_n`` only and keep their state
when ``spi_cs_n`` rises.

.. list-table::
   :header-rows: 1

   * - Edge that samples
     - Read frame
     - Write frame
   * - frame bit 23
     - ``req_addr`` and ``req_write`` = 0 are loaded, ``req_toggle`` changes
     - ``req_addr`` and ``req_write`` = 1 are loaded
   * - frame bit 31
     - the shift register loads the answer
     -
   * - frame bit 55
     -
     - ``req_wdata`` is loaded, ``req_toggle`` changes

``req_addr`` and ``req_write`` are loaded at frame bit 23 of read and write
frames only. A write frame that ends before the edge of frame bit 55 may
change them but never ``req_toggle``, so the core performs no access and
the frame writes nothing. Once that edge has passed,
``spi_cs_n`` may rise at any time after its hold time and the write still
takes place, because the toggle and the held words are outside the frame
reset. A read frame that ends after bit 23 has still issued its read, which
changes nothing in the core.

The held words change only at the edges in the table, and the core uses them
only after it has seen the new toggle through its synchronizer. At 10 MHz
the next change comes no earlier than 24 bit times after the last one, while
the core copies the words within 4 core cycles of the toggle, so the
core never samples a word while it changes.

Read data
---------

The register file answers a request by holding ``rsp_rdata`` and then
changing ``ack_toggle``. The slave passes ``ack_toggle`` through its own
``sync_2ff`` on ``clk_spi``. The answer to the current request has arrived
when the synchronized acknowledge equals ``req_toggle``.

At the edge that samples frame bit 31 the shift register loads
``rsp_rdata`` if the answer has arrived, and 0 if it has not. A late answer
therefore reads as 0 and never as a word that is changing. The host sees data
bit 31 just after that edge and each following bit just after the next edge.
``spi_miso`` is the top bit of the shift register gated by the read flag and
by bit 5 of the counter (counts 32 to 63, since the counter stops at 64), so
it is low during the command, address and
turnaround bits, after the last data bit, between frames and in write
frames.

The read is issued at the edge of frame bit 23 (time 0 below). The answer
must change ``ack_toggle`` before the edge of frame bit 29 so that the
synchronizer has it by the edge of frame bit 31.

.. list-table::
   :header-rows: 1

   * - Step
     - Time at 10 MHz
   * - ``req_toggle`` through the core synchronizer (3 cycles at most)
     - 30 ns
   * - access, at most 40 core cycles
     - 400 ns
   * - latest ``ack_toggle`` change that is still taken
     - 600 ns
   * - margin
     - 170 ns

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Registers
   * - ``rst_n`` low
     - all: frame logic, held words, ``req_toggle``, acknowledge
       synchronizer
   * - ``spi_cs_n`` high, ``test_mode`` = 0
     - bit counter, shift register, command flags

The register file and the SPI slave leave the chip reset with both toggles
at 0, so no request is pending after reset. A frame whose ``spi_cs_n``
falls in the first moment after ``rst_n`` rises is received in full,
because the frame logic is released by ``spi_cs_n`` falling or by ``rst_n``
rising, whichever is later. An SPI frame while ``rst_n`` is low does
nothing.
