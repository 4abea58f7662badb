Capture buffers
===============

The capture unit records 1,024 consecutive samples from a point of the
forward chain into ``u_capref`` and 1,024 from the feedback path into
``u_capfb``, starting both at one arm command, and lets the host read them
back through the SPI memory windows. Each buffer is a 1024 x 32 two-port
macro: port A writes the samples and port B serves the host.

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
   * - ``cfg_ref_sel``, ``cfg_fb_sel``
     - in
     - 2, 2
     - ``CAPTURE`` [1:0] and [5:4], the sources below.
   * - ``cmd_arm``
     - in
     - 1
     - One-cycle arm command, from a write of 1 to ``CAPTURE`` [8].
   * - ``bist_active``
     - in
     - 1
     - Memory BIST owns the macros.
   * - ``iq_valid``, ``iq_i``, ``iq_q``
     - in
     - 1, 16, 16
     - Interpolator output, 12.5 MS/s.
   * - ``filt_valid``, ``filt_mag``, ``filt_phase``
     - in
     - 1, 16, 16
     - Polar filter output, phase bits [15:0].
   * - ``pc_valid``, ``pc_env``, ``pc_phase``
     - in
     - 1, 16, 16
     - Precorrector output, phase bits [15:0].
   * - ``raw_valid``, ``raw_sample``, ``raw_ovr``
     - in
     - 1, 14, 1
     - Every ADC sample that the demodulator pops, up to 50 MS/s, and its
       overrange flag (the demodulator's ``overrange``).
   * - ``fb_valid``, ``fb_mag``, ``fb_phase``
     - in
     - 1, 16, 16
     - Demodulator output, 3.125 MS/s.
   * - ``cap_req``, ``cap_addr``
     - in
     - 1, 11
     - Host read request, held until ``cap_ack``. ``cap_addr`` [10] selects
       the buffer (0 reference, 1 feedback) and [9:0] the word.
   * - ``cap_ack``, ``cap_rdata``
     - out
     - 1, 32
     - One-cycle acknowledge, with the word in the same cycle.
   * - ``cra_*``, ``crb_*``
     - out, in
     -
     - Port A (write) and port B (read) of ``u_capref``.
   * - ``cfa_*``, ``cfb_*``
     - out, in
     -
     - Port A (write) and port B (read) of ``u_capfb``.
   * - ``busy``
     - out
     - 1
     - A capture is filling either buffer. ``STATUS`` [20], ``CAPTURE``
       [16].
   * - ``done``
     - out
     - 1
     - Both buffers of the last capture are full. ``STATUS`` [7],
       ``CAPTURE`` [17].

Sources
-------

Word i of a buffer (i = 0 to 1,023) is the i-th sample of its source after
the arm.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Buffer
     - Select
     - Word
   * - reference
     - 0
     - [31:16] ``iq_i``, [15:0] ``iq_q``
   * - reference
     - 1
     - [31:16] ``filt_mag``, [15:0] ``filt_phase``
   * - reference
     - 2
     - [31:16] ``pc_env``, [15:0] ``pc_phase``
   * - reference
     - 3
     - No source: the buffer is not written and counts as full.
   * - feedback
     - 0
     - [31] overrange, [30:14] copies of sample bit 13, [13:0] the sample.
       With the flag clear the word reads as the sample in 32-bit two's
       complement.
   * - feedback
     - 1
     - [31:16] ``fb_mag``, [15:0] ``fb_phase``
   * - feedback
     - 2, 3
     - No source: the buffer is not written and counts as full.

At the forward rate a reference capture covers 82 us (12.5 MS/s), a raw
feedback capture 20.5 us (50 MS/s) and a demodulated one 328 us
(3.125 MS/s). Both start in the same cycle, so the two records are aligned
to within one sample of either source, apart from the pipeline delays
between the taps.

Capture
-------

A ``cmd_arm`` in a cycle with ``bist_active`` low takes both selects,
clears both word counts and starts both buffers. From the next cycle on,
every cycle in which the selected source's valid is high writes one word.
The word is registered at the end of that cycle and written through port A
at the next edge, at the address given by the buffer's count, which then
advances. After the 1,024th word the buffer is full and takes no more.

``busy`` is high from the cycle after the arm until both buffers are full.
``done`` rises in the cycle after the last word of the later buffer, whose
write completes at the end of that cycle, and stays high until the next
arm, BIST or reset. With both selects at no source, ``done`` rises in the
cycle after the arm, or stays high if it was high, so ``STATUS`` [7] is set
only when ``done`` was low.

An arm while a capture runs restarts both buffers from word 0 with the new
selects. An arm while ``bist_active`` is high is ignored and changes
nothing. If ``bist_active`` rises while a capture runs, no further word is
written from that cycle on, ``busy`` and ``done`` fall, and the buffers hold
whatever part was written before; BIST then overwrites them.

A feedback soft reset holds the demodulator, so a feedback capture waits
during it and continues with the samples that follow.

The capture state (selects, filling flags, ``armed``) and the two word
counts have a clock gate each, on the same enable: BIST, an arm or a
write. The counts sit by the capture macros, below ``u_bins``, and the
state by the register file, above it, so one gate would clock both through
a subtree round the macro. The read control and its address register are
split in the same way.

Readback
--------

The register file raises ``cap_req`` with ``cap_addr`` and holds them until
``cap_ack``. The unit takes a request in a cycle when ``cap_req`` is high
and no read of its own is in flight, registers a read of that word on port
B, registers the macro's ``dout`` straight into a word register, and then
raises ``cap_ack`` for one cycle with ``cap_rdata``. If ``cap_req`` is first
seen high in cycle r, ``cap_ack`` is high in cycle r + 3, far inside the
register file's limit of 38 cycles.

The macro returns undefined data when port B reads the address that port A
writes at the same edge. The unit therefore does not take a request in a
cycle when it registers a capture write to the same word of the same
buffer, and takes it one cycle later (``cap_ack`` in cycle r + 4), so the
read returns the new word. Any other read during a capture returns the word
held at the time of the read, old or new. The order is free, and you
should read after ``done``.

A request while ``bist_active`` is high makes no access and is answered at
r + 3 with ``cap_rdata`` = 0. The register file does not forward such
requests, so this matters only for direct use of the unit.

Reset
-----

``rst_n`` clears the selects, both counts, ``busy``, ``done``, the read
pipeline and every memory enable, so no macro is accessed while it is low.
The buffers keep their contents. A request or arm in the first cycle after
the reset is taken.
