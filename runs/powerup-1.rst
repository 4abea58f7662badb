Power-up read fault
===================

Release 1.3's record left open that, from random power-on states, the
bench's first SPI read could return 0 in the event-driven simulator and in
Verilator with random initialization, on releases 1.1 and 1.3 alike, while
sign-off's random starts passed. The cause is in the testbench, not in
the chip.

Cause
-----

``power_on`` in ``tb/argentite_tb.sv`` set ``rst_n`` to 0 as its first
value at time 0. Every reset of the RTL is an ``always_ff @(posedge clk or
negedge rst_n)``, so a flop whose reset net already starts at 0 in a
random start sees no falling edge and is cleared only at the next edge of
its own clock. The core clock runs during reset, but ``spi_sclk`` runs only
inside frames and ``adc_dclk`` is stopped. The SPI slave's frame logic
(``bit_count``, ``is_read``, ``is_write``, ``shift``, reset by
``rst_n & (test_mode | ~spi_cs_n)``, which is also 0 while ``spi_cs_n`` is
high), its request words and ``req_toggle`` (reset by ``rst_n``) and the
ADC capture kept their power-up values into the first frame.

Trace of the event-driven simulator from two-state random start 1 of the
chip, on release 1.3's RTL and bench (a scratch trace module, not kept)::

   t=0         rst_n=0 frame_rst_n=0, no falling edge
               u_spi_slave.bit_count=56 is_read=1 (power-up values)
   t=500 ns    rst_n=1; spi_sclk never toggled during reset
   t=6495 ns   cs_n falls: frame 1 reads ID (0x0000), bit_count still 56
   t=6546 ns   first edge of the frame: bit_count 56 to 57, not 0 to 1
   t=6846 ns   frame bit 3: spi_miso high outside the read data
   t=7246 ns   bit_count stops at 64; no request is issued
   t=9846 ns   ID bit 30 sampled as 0; the whole word reads 0x00000000

In Verilator, random start 1 gave ``bit_count`` 80 (stopped for the whole
frame) and ``req_toggle`` 1, so the register file served a request of the
unreset ``req_addr``, ``req_write`` and ``req_wdata`` at 536 ns. The ADC
side gave ``STATUS`` 0x4 or 0x8 after reset, and two RTL assertions fired
at 5 ns, before reset had acted.

On the chip these flops are cells with a level-sensitive reset, so a low
``rst_n`` (and ``spi_cs_n`` high) clears them without an edge, and the
first read after reset works as ``doc/interface.rst`` states. Sign-off's
random starts of the netlists model that level, and its RTL runs start from
zeros, the reset values, so neither showed the fault. No host workaround
is needed, and none of releases 1.1 to 1.3 has an erratum from it; their
bench, which stays as it was in the release line, has the fault.

Fix
---

``power_on`` now drives ``rst_n`` high in test mode at time 0, where
``rst_n`` reaches every reset net of the chip directly, the SPI frame reset
included, drops it at 1 ns and leaves test mode at 2 ns, before any clock
edge. Reset is released at the same time as before. Every one of the
twelve runs then reads the 22 registers 0x00 to 0x15 in its first frames
and compares each with its reset value, which adds 131 us to each run.

Runs
----

Run ``powerup-1`` ran on release 1.3's copy (``make -C release-1
release-1.3-src``), with ``+test=spi_edges`` and seeds 1 to 6 in each
simulator, 2026-12-23:

.. list-table::
   :header-rows: 1

   * - Bench
     - Event-driven, seeds 1 to 6
     - Verilator, seeds 1 to 6
   * - Release 1.3's, unchanged
     - 6 fail
     - 4 fail, 2 pass
   * - With the register readback only
     - 6 fail
     - 4 fail, 2 pass
   * - With the readback and the reset edge
     - 6 pass
     - 6 pass

With the whole change, all twelve runs passed in Verilator from zeros as
sign-off builds the bench, from random starts with seeds 1 to 3, and in
the four-state event-driven simulator, and on the final netlist
(sign-off's flattened netlist of run ``release-1.3``) ``spi_edges`` passed
from seeds 1 to 3 and all ones and all twelve runs from seed 1. Release
1.1's bench failed the same way from event-driven seeds 1 and 2.

Run ``powerup-2`` is ``make powerup test-powerup`` on the mainline's
sources of ``60543d9`` (REVISION 0x0300), 2026-12-23, 3 min 50 s:

.. code-block:: text

   powerup: 12 passed, 0 failed
   test-powerup: bench with rst_n low from time 0 (tests/cases/powerup/no_reset_edge.patch)
   powerup: event-driven seed 1: FAIL (exit 0, BENCH FAIL, build/verify/powerup-bad/runs/event-seed1.log)
   powerup: event-driven seed 2: FAIL (exit 0, BENCH FAIL, build/verify/powerup-bad/runs/event-seed2.log)
   powerup: Verilator seed 1: FAIL (exit 0, BENCH FAIL, build/verify/powerup-bad/runs/verilator-seed1.log)
   powerup: Verilator seed 2: FAIL (exit 0, BENCH FAIL, build/verify/powerup-bad/runs/verilator-seed2.log)
   test-powerup: FAIL as it must, PASS

Not run: sign-off's gate-level random starts of the synthesized netlist
with the new bench beyond those above, and other seeds of the whole set on
the final netlist.
