Baseband link and clock-crossing FIFO
=====================================

The baseband source sends one complex sample per frame on three serial
lines clocked by ``bb_clk`` (24.576 MHz). ``link_rx`` shifts in 16 bits of I
from ``bb_i`` and 16 bits of Q from ``bb_q`` and writes the pair as one
32-bit word into ``u_link_fifo``, an ``async_fifo`` that carries it to
``clk_core``, where the interpolator takes it. The same FIFO module, 15
bits wide and 8 deep, carries ADC samples from ``adc_dclk`` to ``clk_core``.

Frame receiver
--------------

``link_rx`` runs on ``bb_clk`` and samples ``bb_frame``, ``bb_i`` and
``bb_q`` on every rising edge. ``bb_frame`` is high for one bit clock, with
the most significant bit of I and of Q. The following 15 bit clocks carry
the remaining bits, most significant first. Frames may follow each other
without a gap, so ``bb_frame`` may rise again on the bit clock after the
last bit of a word. At 200 kS/s a frame starts about every 123 bit clocks.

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
     - ``bb_clk``, rising edge.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low (``rst_bb_n``).
   * - ``bb_frame``, ``bb_i``, ``bb_q``
     - in
     - 1
     - Link lines, as above.
   * - ``wr_en``
     - out
     - 1
     - Writes ``wr_data`` into the FIFO in this cycle.
   * - ``wr_data``
     - out
     - 32
     - I in bits 31 to 16, Q in bits 15 to 0, two's complement.
   * - ``wr_full``
     - in
     - 1
     - The FIFO has no free word.
   * - ``overflow``
     - out
     - 1
     - Sticky: a completed word found the FIFO full. Cleared only by reset.

The receiver keeps a 4-bit count of the bits taken into the current word,
where 0 means that no word is open. On each edge:

* With ``bb_frame`` high, the sampled bits become the most significant bits
  of a new word and the count is set to 1. A word that was still open is
  dropped. This holds for every position, including the one where the 16th
  bit was due.
* With ``bb_frame`` low and a word open, the bits are shifted in and the
  count advances. When the bit just taken is the 16th, the count returns to
  0 and the word is complete.
* With ``bb_frame`` low and no word open, the lines are ignored.

A completed word is offered in the cycle after its 16th bit: ``wr_en`` is
high for that one cycle if ``wr_full`` is low, and ``wr_data`` holds the
word. If ``wr_full`` is high in that cycle, the word is dropped and
``overflow`` is set. ``wr_data`` keeps the last word until the next frame
shifts in, so a frame may start in the same cycle as the write.

While ``rst_n`` is low the count, the shift registers and ``overflow`` are
held at zero and nothing is written. A frame whose ``bb_frame`` is sampled
on the first rising edge after the reset ends is accepted. A frame that
was open when the reset came is lost.

``overflow`` reaches the core through ``sync_2ff`` (``u_link_overflow_sync``),
and the register file turns its rising edge into ``STATUS`` bit 1.

Clock-crossing FIFO
-------------------

``async_fifo`` has ``2^DEPTH_LOG2`` words of ``WIDTH`` bits, kept in
flip-flops, and presents the oldest word at ``rd_data`` without a read
request (first-word fall-through). Each word's flip-flops are clocked
through their own ``clock_gate``, enabled only by a write to that word, so
that no bit needs a hold multiplexer. In scan shift ``test_enable`` opens
every gate. Each side keeps a binary pointer and its
Gray-coded copy, ``DEPTH_LOG2 + 1`` bits wide, in registers. Each side
passes its Gray pointer to the other through a ``sync_2ff`` in the other
side's clock and reset.

.. list-table::
   :header-rows: 1
   :widths: 16 6 16 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``test_enable``
     - in
     - 1
     - Opens the storage clock gates. Connected to ``scan_en``.
   * - ``wr_clk``
     - in
     - 1
     - Write clock.
   * - ``wr_rst_n``
     - in
     - 1
     - Write-side reset, asynchronous, active low.
   * - ``wr_en``
     - in
     - 1
     - Writes ``wr_data`` at this edge unless ``wr_full`` is high, in which
       case the request is ignored.
   * - ``wr_data``
     - in
     - ``WIDTH``
     - Word to write.
   * - ``wr_full``
     - out
     - 1
     - Every word holds data that the write side has not yet seen read.
   * - ``rd_clk``
     - in
     - 1
     - Read clock.
   * - ``rd_rst_n``
     - in
     - 1
     - Read-side reset, asynchronous, active low.
   * - ``rd_en``
     - in
     - 1
     - Removes the word at ``rd_data`` at this edge unless ``rd_empty`` is
       high, in which case the request is ignored.
   * - ``rd_data``
     - out
     - ``WIDTH``
     - The oldest word, valid while ``rd_empty`` is low.
   * - ``rd_empty``
     - out
     - 1
     - No word is visible to the read side.
   * - ``rd_fill``
     - out
     - ``DEPTH_LOG2 + 1``
     - Words visible to the read side, 0 to ``2^DEPTH_LOG2``.

``wr_full``, ``rd_empty`` and ``rd_fill`` are decoded from registers of
their own side without a further register. A word written at a ``wr_clk``
edge becomes visible at the read side two or three ``rd_clk`` edges later,
and the space freed by a read is seen by the write side two or three
``wr_clk`` edges later. Both flags are therefore pessimistic: the write side
may see the FIFO full while a word is already being read, and the read side
may see it empty while a word is already written, but neither ever sees a
word or a space that is not there. ``rd_fill`` is the synchronized write
pointer less the read pointer, so it lags the writes in the same way.

A word stays in its flip-flops, unchanged, from its write until the read
pointer passes it. The read side uses it only after the Gray pointer has
crossed, at least two ``rd_clk`` edges after the write, so ``rd_data`` is
stable whenever ``rd_empty`` is low.

The instances in the design are:

.. list-table::
   :header-rows: 1

   * - Instance
     - ``WIDTH``
     - ``DEPTH_LOG2``
     - Write side
     - Read side
   * - ``u_link_fifo``
     - 32
     - 4
     - ``clk_bb``, ``rst_bb_n``
     - ``clk``, ``rst_link_n``
   * - ``u_adc_fifo``
     - 15
     - 3
     - ``clk_adc``, ``rst_adc_n``
     - ``clk``, ``rst_fb_n``

Resets
------

A write-side reset clears the write pointers and the write side's copy of
the read pointer. A read-side reset clears the read pointers and the read
side's copy of the write pointer. Stored words are not cleared. In the
design both resets of a FIFO come from the same request (``rst_n`` or the
soft reset bit). They assert together, asynchronously, and each is released
on its own clock. Whenever the two resets have overlapped, every pointer
and every synchronizer is zero, so the FIFO is empty on both sides, and
either side may leave reset first: a write in the first cycle after the
write reset ends is accepted and reaches the reader once both sides run.
A read request while the read side is in reset is ignored.

If one side were reset alone while the other held a non-zero pointer, the
two sides would disagree: the reader could see words that were never
written, or the writer could overwrite unread words. The design never
resets one side alone.

Link latency and rates
----------------------

From the rising edge that samples the 16th bit of a frame, the word is
written at the next edge and becomes visible to the core two or three
``clk_core`` edges after that. The link carries one word per 16 bit clocks
at most (1.536 MS/s), far above the 200 kS/s that the interpolator takes,
so the FIFO fills only when the core stops reading or reads too slowly.
