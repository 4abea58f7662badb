Estimator
=========

The estimator learns the correction table from the transmitter's output. It
pairs each demodulated feedback sample with the reference sample that
produced it, sums the amplitude and phase errors per magnitude bin in
``u_bins``, and on command walks the bins and writes a corrected table into
the shadow copy. You then swap the shadow copy in through the precorrector.
Every path runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``estimator``
     - The unit's top, wiring only.
   * - ``reference_delay``
     - Reference decimation, ``u_refdelay``, the sample counts, pairing and
       the dropped-sample counter.
   * - ``bin_accumulator``
     - Errors and bin, the result register, the ``u_bins`` port, the
       hardware clear and the bin window.
   * - ``update_engine``
     - Update walk, unity fill, port B of both tables and the table window.
   * - ``serial_arithmetic``
     - One shift register shared by a restoring divider and a shift-and-add
       multiplier, for the arithmetic of the walk.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and core reset.
   * - ``rst_fb_n``
     - in
     - 1
     - Feedback reset on the core side, synchronized to ``clk``. Low whenever
       ``rst_n`` is low or ``SOFT_RESET.fb`` is set.
   * - ``cfg_estimate_en``
     - in
     - 1
     - ``CTRL.estimate_en``, forced low by the core while BIST runs,
       ``CTRL.run`` is 0, ``SOFT_RESET.link`` is set, a soft or hard mute
       is applied, or the envelope gain is below unity, and after a stop
       of ``CTRL.run``, a BIST or a feedback reset until the demodulator
       has given 16 results.
   * - ``cfg_loop_delay``
     - in
     - 8
     - ``LOOP_DELAY`` in 3.125 MS/s samples.
   * - ``cfg_mu``, ``cfg_min_count``
     - in
     - 8, 12
     - ``EST_CFG`` step size and minimum count.
   * - ``cmd_update``, ``cmd_fill``, ``cmd_bin_clear``
     - in
     - 1
     - One-cycle command pulses from ``UPDATE``.
   * - ``bist_active``, ``bist_done``
     - in
     - 1
     - Memory BIST owns the macros. ``bist_done`` is high for one cycle at
       the end of a run.
   * - ``active_table``, ``swap_done``
     - in
     - 1
     - From the precorrector. 0 when ``u_table0`` is active. ``swap_done`` is
       high for the first cycle after a swap.
   * - ``ref_valid``, ``ref_mag``, ``ref_phase``
     - in
     - 1, 16, 16
     - Filtered forward sample at 12.5 MS/s, the precorrector's input.
       ``ref_phase`` is the low 16 bits of the unwrapped phase.
   * - ``fb_valid``, ``fb_mag``, ``fb_phase``
     - in
     - 1, 16, 16
     - Demodulated feedback sample at 3.125 MS/s.
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``
     - in
     - 1, 1, 10, 32
     - Table window request from the register file.
   * - ``tbl_ack``, ``tbl_rdata``
     - out
     - 1, 32
     - One-cycle acknowledge, read data in the same cycle.
   * - ``bin_req``, ``bin_addr``
     - in
     - 1, 10
     - Bin window read request.
   * - ``bin_ack``, ``bin_rdata``
     - out
     - 1, 32
     - As for the tables.
   * - ``t0b_*``, ``t1b_*``
     -
     -
     - Port B of ``u_table0`` and ``u_table1``.
   * - ``bins_*``
     -
     -
     - The port of ``u_bins``.
   * - ``rd_*``
     -
     -
     - The port of ``u_refdelay``.
   * - ``update_busy``, ``fill_busy``
     - out
     - 1
     - An update walk or a unity fill is running.
   * - ``update_done``
     - out
     - 1
     - High for one cycle when an update or a fill ends.
   * - ``dropped``
     - out
     - 16
     - Feedback samples lost to update walks, saturating at 65,535.

The unit expects ``ref_valid`` at most once in 8 cycles and ``fb_valid`` at
most once in 16, which the forward chain and the demodulator guarantee. The
window requests follow the register file's handshake: a request is held
until its acknowledge and falls in the cycle after it.

Reference delay
---------------

While ``cfg_estimate_en`` is 1, every fourth ``ref_valid`` is kept,
starting with the first one after the counts restart. Kept sample m is
written into ``u_refdelay`` at address m modulo 256 in its ``ref_valid``
cycle, with the magnitude in bits [31:16] and the phase in bits [15:0]. One
write every 32 cycles therefore fills the memory at 3.125 MS/s.

Every ``fb_valid`` while ``cfg_estimate_en`` is 1 counts as feedback sample
n, numbered from 0 after the restart. Sample n pairs with kept reference
sample m = n - D, where D is ``cfg_loop_delay``, so the latency of the ADC
FIFO and the demodulator does not matter as long as it is the latency of
a run that has lost no sample since the demodulator last filled. A
feedback sample is eligible when both of these hold:

* n is at least D, and
* reference m is in the memory: it has been written, in an earlier cycle or
  in the same cycle, and at most 255 references have been written after it.

The reference is read in the sample's own cycle, or in the next cycle when
a reference is written in the same one. Because writes are at least 8
cycles apart, nothing overwrites it in between, and every ``LOOP_DELAY``
from 1 to 255 works whatever the phase of the feedback against the
reference. With 0, a sample is taken only when its reference was written
first, which depends on the phase of the feedback against the reference.

The counts restart together. While ``cfg_estimate_en`` is 0 they are held
at zero, nothing is written and no sample is accumulated. They restart
when it rises and on ``swap_done``, and a ``ref_valid`` or ``fb_valid`` in
the ``swap_done`` cycle is the first sample after the restart, because the
precorrector already uses the new table for a sample that enters in that
cycle. ``rst_n`` and ``rst_fb_n`` also reset them. After any restart, the
first D feedback samples are never accumulated, since they carry
references from before it.

The difference between the two counts is held in a counter that saturates
at -512 and 511. Pairing by count assumes that the forward chain and the
feedback run together, with the demodulator's steady latency. The core
ensures this by holding ``cfg_estimate_en`` low while the chains are
stopped or the link is held in reset, and while the output is muted or
ramps back up. The demodulator drops the samples that it pops while
``CTRL.run`` is low or BIST runs, and it starts empty after a feedback
reset, so its first results after either come late and mix samples from
both sides of the gap. The core therefore also holds ``cfg_estimate_en``
low until the demodulator has given 16 results after ``CTRL.run`` rises,
BIST ends or ``rst_fb_n`` is released, which is more than the 15 results
that its CIC and image filters hold. The pairs after each pause are
those of an uninterrupted run.

``cfg_loop_delay`` is read live, so change it with ``CTRL.estimate_en`` at
0.

Errors and bins
---------------

For an eligible sample, let r and q be the reference's magnitude and phase
and f and h the feedback's. All quantities are integers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Definition
   * - amplitude error e_a
     - clamp(f - r, -8,192, 8,191)
   * - phase error e_p
     - clamp(w, -8,192, 8,191), where w is h - q wrapped to -32,768 ..
       32,767
   * - bin b
     - min((r + 64) >> 7, 511)
   * - centre of bin b
     - 128 b for b from 1 to 511, and 32 for bin 0

Bin b covers the magnitudes from 128 b - 64 to 128 b + 63, so it is centred
on table entry b.

A ``u_bins`` word holds the sums of one bin:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:52]
     - count, unsigned
   * - [51:26]
     - amplitude sum S_a, signed
   * - [25:0]
     - phase sum S_p, signed

Accumulating a sample into a bin whose count is below 4,095 adds 1 to the
count, e_a to S_a and e_p to S_p. A bin whose count has reached 4,095 takes
no more samples. Its word is left unchanged and the sample is lost. The
sums therefore stay within 8,192 times the count and never overflow.

Result register
---------------

The accumulator keeps the sums of the most recent bin in a result register
with a valid bit. This is the histogram update with result forwarding
described in *Untersuchungen zu Spezialhardware für ausgewählte Algorithmen
der Bildverarbeitung*, section 6. With one register instead of a pipeline of
results, the forwarding needs a single comparator.

* A sample whose bin equals the register's bin, with the valid bit set,
  takes its operand from the register. ``u_bins`` is not accessed.
* Otherwise a valid register is written back to its bin and cleared, the new
  bin is read, and the register is loaded with the new bin's sums plus the
  sample.
* Every other access to ``u_bins`` (an update read or erase, a bin window
  read) first writes the register back and clears the valid bit.
* A hardware clear and BIST clear the valid bit without a write-back.

The memory plus the register therefore always hold the sums of every
accepted sample.

Accepted samples
----------------

An eligible sample is accepted unless one of these holds when its
``fb_valid`` arrives:

#. An update walk is running. The sample is dropped and counted in
   ``dropped``.
#. A clear of ``u_bins`` is requested, waiting or running. The sample is
   discarded, because it belongs with the sums being cleared.
#. The previous sample is still in flight. The sample is discarded. This
   does not happen at the guaranteed feedback rate.

A sample is in flight from its ``fb_valid`` until it has been added. It is
abandoned without a trace if, before that, ``cfg_estimate_en`` falls, a
clear is requested (a swap included) or ``rst_fb_n`` is asserted. It is
abandoned and counted in ``dropped`` if an update walk starts.

``dropped`` clears when an update starts, counts every eligible sample that
arrives during the walk and the one abandoned at its start, and saturates
at 65,535. It is reset by ``rst_fb_n``.

Clearing the bins
-----------------

A clear writes zero into all 512 bins, one per cycle, from bin 0 upward. It
is requested by the end of ``rst_n``, by ``bist_done``, by
``cmd_bin_clear`` and by ``swap_done``. A request clears the result
register's valid bit at once, without a write-back, and abandons the sample
in flight. Nothing else writes the bins while a clear runs, so a request
made meanwhile is merged with it. A request in its last cycle starts a
second clear.

A clear requested while an update walk runs waits until the walk ends, so
the walk sees its bins unchanged. An update started while a clear runs waits
for the clear and then finds every bin empty. If one write sets ``UPDATE``
[0] and [3], the clear runs first and the update then finds every bin
empty. While BIST runs the clear stops, and ``bist_done`` starts it again
from bin 0.

Table update
------------

``cmd_update`` starts a walk over bins 0 to 511 unless an update or fill is
already running or BIST is active. The walk reads the active table, which
``active_table`` selects, and writes the shadow table, the other one. It
needs ``active_table`` to stay constant while it runs, which the
precorrector ensures by holding swaps. ``cfg_mu`` and ``cfg_min_count`` are
read as the walk reaches each bin, so change them only between walks.

A bin is populated when its count c is at least max(``cfg_min_count``, 1).
For a populated bin b with sums S_a and S_p, and active entry gain g and
phase p, the shadow entry b becomes:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Quantity
     - Definition
   * - mean_a
     - sgn(S_a) floor(\|S_a\| / c + 1/2)
   * - mean_p
     - sgn(S_p) floor(\|S_p\| / c + 1/2)
   * - gain step G
     - sgn(mean_a) min(floor(\|mean_a\| mu 256 / centre + 1/2), 65,536),
       with mu = ``cfg_mu``
   * - phase step P
     - sgn(mean_p) floor(\|mean_p\| mu / 256 + 1/2)
   * - new gain
     - clamp(g - G, 0, 65,535)
   * - new phase
     - (p - P) modulo 2^16

The gain step is mu/128 times the relative amplitude error
mean_a / centre, as a fraction of unity gain, so every bin converges at the
same rate whatever its magnitude. A value of 128 removes the whole amplitude
error in one update, and larger values overshoot. The phase step is mu/256
of the phase error. Rounding is half away from zero throughout. Because
\|S\| is at most 8,192 c, both means lie within -8,192 .. 8,192. The limit
of 65,536 on G changes no result, since a larger step saturates the gain in
either case.

The bin is then erased. A bin that is not populated is copied: shadow entry
b takes active entry b unchanged, and the bin keeps its sums. ``update_done``
pulses after bin 511.

The arithmetic works on magnitudes and applies the signs at the end. The
divider forms floor(2x / y), and one is added before halving, which gives
floor(x / y + 1/2). The product \|mean\| mu is formed by shift and add over
the 8 bits of mu. For bins 1 to 511 the gain division uses y = b, because
\|mean_a\| mu 256 / (128 b) equals 2 \|mean_a\| mu / b. For bin 0 the step
is 8 \|mean_a\| mu exactly and takes no division. The phase step divides by
256 in the same way.

The model in ``tests/cases/estimator/convergence.py`` runs this update in a
closed loop through the precorrector's interpolation and a compressive
amplifier with AM-PM conversion. With mu = 192 and 60,000 samples a round
spread over bins 0 to 375, every bin starts about 12% and 1,070 LSB off and
is within 0.04% of its centre and 1.4 LSB of phase after six updates.

Unity fill
----------

``cmd_fill`` writes gain 0x8000 and phase 0 into all 512 shadow entries,
one per cycle, unless an update or fill is already running or BIST is
active. The fill does not touch ``u_bins``, so accumulation goes on during
it. If ``cmd_update`` and ``cmd_fill`` arrive in the same cycle, the update
starts and the fill is ignored.

Table window
------------

``tbl_addr`` [9] selects the shadow table (0) or the active table (1), and
[8:0] the entry. A request is served in the cycle that raises it, on port B
of the selected macro, and acknowledged two cycles later with the read
data. A write to the shadow table is stored in that first cycle. A write to
the active window is acknowledged without a memory access, although the
register file never forwards one.

The window has priority on port B, and a walk or fill that needs the port
in the same cycle waits a cycle. If the window takes port B in the cycle in
which the walk would write the entry that it has just read, the walk reads
that entry again. Window requests every three cycles could therefore hold
the walk back indefinitely, but the register file makes one request per SPI
frame. A write through the window to a shadow entry that the walk or fill
has not yet reached is overwritten when it gets there.

Bin window
----------

A request reads half a bin: ``bin_addr`` [9:1] is the bin, and ``bin_addr``
[0] selects bits [31:0] (0) or [63:32] (1). The read first writes back the
result register, so it returns the sums of every sample accepted before
it. The two halves are separate reads, and a sample accepted between them
makes the pair inconsistent, so clear ``CTRL.estimate_en`` first if you need
both halves of a busy bin at one instant.

A bin read waits for the access to ``u_bins`` in progress and then takes
precedence over the update walk and over accumulation. While a clear runs
it is answered in the cycle after the request with zero, which is what the
clear leaves, and ``u_bins`` is not accessed.

BIST
----

While ``bist_active`` is 1 the unit drives ``men`` low on every port. A
walk or fill in progress is abandoned without ``update_done``, the result
register's valid bit clears without a write-back, and the clear stops.
Commands are ignored. A bin read is answered in the next cycle with zero. A
table window request is acknowledged two cycles after it rises, with
undefined read data and nothing written, since the register file answers
every window access during BIST itself. ``bist_done`` then starts a clear.
Because the core holds ``cfg_estimate_en`` low during BIST and until the
envelope is back at full gain and the demodulator has given 16 results
after it, the counts restart then and the reference delay fills again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What it does
   * - ``rst_n``
     - Every control register to its reset value: counts at zero, no sample
       in flight, result register invalid, walk and fill idle, no window
       access pending. When it ends, a clear of ``u_bins`` starts. Memory
       contents are kept.
   * - ``rst_fb_n``
     - The sample counts, the sample in flight and ``dropped``. The result
       register, ``u_bins``, the walk and the windows are untouched. The
       core holds ``cfg_estimate_en`` low until the demodulator has given
       16 results after the release, and accumulation restarts once the
       reference delay holds the references again.

The data registers (the result register's sums, the memory output
registers, the held feedback sample and the arithmetic registers) have no
reset and are not used before they are loaded. Window accesses in the first
cycle after ``rst_n`` ends are served: a table access as usual, and a bin
read with zero, because the clear runs.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Reference write and feedback read of ``u_refdelay`` in one cycle
     - The write goes first and the read follows a cycle later.
   * - Table window and walk or fill on port B
     - The window goes first and the engine waits, as above.
   * - Bin window read and a sample of the same bin
     - The read returns the sums before or after the sample, whichever
       reaches ``u_bins`` first. The order is free, and no sample is lost.
   * - Bin window read during a walk
     - The read returns the bin before or after the walk erases it. The
       order is free.
   * - ``cmd_bin_clear`` during a walk
     - The clear waits for the walk to end.
   * - ``cmd_update`` during a clear
     - The walk waits for the clear and finds every bin empty.
   * - ``cmd_update`` or ``cmd_fill`` during a walk or fill
     - Ignored.
   * - ``swap_done`` during a sample's accumulation
     - The sample is abandoned and the register cleared without a
       write-back.
   * - ``swap_done`` during a walk or fill
     - Cannot happen, because the precorrector holds swaps. If it did, the
       counts would restart and the clear would wait for the walk.
   * - ``bist_active`` during a walk, fill, clear or window access
     - As in the BIST section.

Timing
------

Cycle t is the cycle in which the input is high. The figures hold with no
other access in the way unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Result
   * - Kept ``ref_valid`` in cycle t
     - Written into ``u_refdelay`` in cycle t.
   * - Accepted ``fb_valid`` in cycle t
     - ``u_refdelay`` read in t, or t + 1 after a write. The sample is added
       in t + 2 on a forwarded bin, or loaded into the result register in
       t + 5, or t + 6 when the previous bin is written back first.
   * - ``tbl_req`` rising in cycle t
     - ``tbl_ack`` in t + 2, always.
   * - ``bin_req`` rising in cycle t
     - ``bin_ack`` in t + 3, or t + 4 with a write-back. Behind a sample's
       access at most t + 8, behind the walk's at most t + 6. During a clear
       or BIST, t + 1.
   * - ``cmd_update`` or ``cmd_fill`` in cycle t
     - ``update_busy`` or ``fill_busy`` high from t + 1, in time for the
       precorrector to hold a swap requested in the same write.
   * - A clear requested in cycle t
     - Bin k written in t + 1 + k. Samples are accepted again from t + 513.

A walk holds ``update_busy`` for 7 cycles per copied bin, 111 per populated
bin and 87 for a populated bin 0, plus one cycle when the result register
is valid at the start, so it takes from 3,584 to 56,809 cycles.
``update_done`` pulses in the cycle after the last busy cycle. A fill holds
``fill_busy`` for 512 cycles. Window accesses lengthen both.

Verification
------------

``tests/units/estimator_tb.sv`` drives the unit with the vectors in
``tests/cases/estimator/``, which ``generate.py`` there writes from the
reference model ``model/estimator.py``. The bench checks every bin, table
entry and ``dropped`` value that the model predicts, the walk and fill
lengths above, the window latencies, and that no memory is accessed during
BIST. Its cases cover runs of one bin and alternating bins, reads in
mid-stream, count saturation, the swap with a sample in flight and with the
register valid, BIST during a walk, clears in mid-stream and during a walk,
each reset in mid-traffic, heavy window traffic during a walk and a fill,
and loop delays 0 and 255. ``dropped`` never nears 65,535 in a walk of at
most 56,809 cycles, so its saturation is not exercised.
