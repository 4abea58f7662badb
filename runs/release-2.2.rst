Release 2.2
===========

Release 2.2 is release 2.1 with an estimator that also waits for the
feedback demodulator to settle after a stop of ``CTRL.run``, a BIST or a
feedback soft reset, laid out anew by the mainline flow, with
``REVISION`` reading 0x0500. Pinout, die, pad ring, macro placement,
register map, memory windows and the 125 clock gates are release 2.1's.

The fault
---------

Release 2.1's estimator restarted its counts in the cycle in which
``CTRL.run`` rose, or when the feedback reset ended. The reference stream
never paused, but the demodulator had dropped the samples it popped while
``CTRL.run`` was low, or restarted empty, so its first result after the
restart came only after the rest of a decimation group and the CIC, image
filter and converter pipeline. Feedback sample n after such a restart
carried ADC data about two samples later than after a write of
``CTRL.estimate_en``, and the bins learned that misalignment. The locked
testbench's runs ``link_reset`` (six stops of ``CTRL.run`` of different
lengths, each against a fresh start) and ``fb_reset`` (a feedback reset
with ``FB_PHASE`` found again) check it. On release 2.1's RTL (commit
``f3565a8`` with the locked testbench, ``+revision=400``, sign-off's bench
check alone, run ``fn-21``) they fail:

.. code-block:: text

   a stop of CTRL.run: mean phase error 147 over 116 samples with estimation left on, -68 from a fresh start
   check failed: estimation left on across a stop of CTRL.run: mean phase error 161 above a fresh start over six stops
   feedback reset: mean phase error 2293 over 299 samples with estimation left on, 1979 from a fresh start

On the locked testbench's 5 kHz tone one feedback sample of misalignment
is about 105 units, so these are 1.5 to 2 samples off.

The core now counts the demodulator's results in a 5-bit counter on
``rst_fb_n`` that is cleared while ``CTRL.run`` is low or BIST runs, and
holds the estimator's enable low until it reaches 16
(``rtl/argentite_core.sv``). The 4-stage CIC filter and the 12-tap image
filter hold 15 results' worth of samples, so the first result accumulated
after a restart comes from samples after the gap alone. On release 2.2's
RTL the six stops come out -27, 134, 80, 27, 135 and -54 units from a
fresh start (49 on average) and the feedback reset 2083 against 1979:

.. code-block:: text

   a stop of CTRL.run: mean phase error 66 over 117 samples with estimation left on, -68 from a fresh start
   a stop of CTRL.run: mean phase error 40 over 117 samples with estimation left on, -95 from a fresh start
   feedback reset: mean phase error 2083 over 297 samples with estimation left on, 1979 from a fresh start

Two fresh starts on one timing differ by up to about one sample, because
every fourth reference is kept from the first after the restart, which is
what the testbench's bounds allow for.

Layout
------

The mainline flow at 8 threads, synthesis to GDS in about 4 minutes. The
first final layout missed the fast clock skew limit by 2 ps:

.. code-block:: text

   clock report: clk_core         5913     0.971     1.073     0.102     0.100 FAIL: skew over the limit
   clock report:   earliest u_core.u_reg_file.cfg_fb_reset$_DFF_PN0_/CLK, latest u_core.u_estimator.u_update_engine.ack_macro$_DFF_PN0_/CLK

The skew trim stage (``flow/eco_skew.tcl``) lifts early leaves by a
buffer in front of their leaf buffer, and it had left the soft reset
register's gate, which drives its two registers directly. The stage now
puts the buffer behind such a clock gate, on its own net. With that the
trim gave 0.976 to 1.073 ns, skew 0.097 ns at fast, and the own clock
report passed at both corners. The latest register sits about 0.05 ns
above the bulk of the tree in this layout, so the trim's window (80 ps
below the latest) took in 472 leaves against release 2.1's 87.

Runs
----

#. ``fn-21`` and ``fn-22``: sign-off's lock, design and bench checks with
   the locked testbench on release 2.1's RTL (fail as above, 16 of 18) and
   on release 2.2's RTL (18 of 18).
#. ``signoff-12``: a clean clone of ``a6bf198`` beside the locked limits,
   empty build folders, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
   07:03 to 08:07 (64 minutes, beside a sign-off of release 1.4). SIGNOFF
   PASS ``argentite``: 29 checks passed, goals 6 of 6 among them (the
   three power goals), frozen, rebuilt, levels and faults not applicable,
   record written (16 rows, now in ``runs/signoff.csv``). The own checks
   passed on its final layout: clock report at slow and fast with its
   bad cases, current density, four-state outputs and phase latency of
   the final netlist, scan shift through all six chains with its five
   bad cases, leaf hold in ``func``, ``shift`` and ``bist`` with its bad
   case, and the gating report with its bad case. Its final DEF
   (``0fe7c6ef``) is the main checkout's byte for byte.
#. ``release-2.2``: ``signoff run signoff/argentite.toml --release --out
   build/signoff/release-2.2`` on the build of ``signoff-12`` with its
   record rows, 08:15 to 08:45 (30 minutes): SIGNOFF PASS ``argentite``
   with the release bars, 30 checks passed, record 18 of 18 against
   ``signoff-12``'s rows, lock and goals among them, nothing open; frozen,
   rebuilt, levels and faults not applicable. The release bars leave the
   kit's extra DRC rules out above 10,000 cells, so ``signoff-12`` is the
   run that judged them.
#. Hand-off: ``make -j3 handoff THREADS=4`` in the clone of
   ``signoff-12`` on its final layout and reports (2 min 7 s): 26 files and
   a manifest, 292 input paths and output slacks at each corner equal to
   sign-off's, pinout equal to release 1.3's, revision ties 0x0500, GDS
   with seal ring and every fill layer. ``make test-handoff`` failed in
   its flipped-bit case, which still expected 0x0400 in its message; with
   the case reading 0x0500 all 16 bad cases that run fail as they must
   (the mirrored-pad case needs release 1.3's DEF and was not run).

Before and after
----------------

From sign-off's reports of ``signoff-11`` (release 2.1) and
``signoff-12``.

.. list-table:: Power at typical on the workload, mW
   :header-rows: 1

   * - Group
     - Release 2.1
     - Release 2.2
     - Target
   * - Total (``power_mw``)
     - 79.901
     - 80.511
     -
   * - Pads
     - 56.685
     - 56.690
     -
   * - Core (``power_mw - pad_power_mw``)
     - 23.216
     - 23.820
     - 32.5
   * - Clock
     - 6.145
     - 6.781
     - 7.5
   * - Sequential
     - 12.016
     - 12.008
     -
   * - Combinational
     - 4.496
     - 4.471
     -
   * - Macros
     - 0.560
     - 0.560
     -

The clock power rose by 0.64 mW with the 385 more trim buffers.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Synthesized cells (limit 62,000)
     - 36,105
     - 36,213
   * - Placed cells, fillers aside
     - 44,216
     - 44,984
   * - Registers
     - 6,744
     - 6,749
   * - Cell area, um2
     - 806,633
     - 812,693
   * - Utilization
     - 51.9%
     - 52.1%
   * - Clock gates
     - 125
     - 125
   * - Skew trim buffers
     - 87
     - 472
   * - Spare cells (groups)
     - 1,005 (67)
     - 960 (64)
   * - Wire length, um
     - 2,314,722
     - 2,308,447
   * - Vias
     - 336,826
     - 337,780
   * - Static IR drop, worse rail
     - 0.156% (1.87 mV)
     - 0.164% (1.96 mV)
   * - Current density, worst layer
     - 9.5% (Metal1)
     - 9.8% (Metal1)
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26

.. list-table:: Worst slack by mode and corner, ns (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - Release 2.1
     - Release 2.2
   * - ``func`` slow
     - 0.031 / 0.111
     - 0.032 / 0.213
   * - ``func`` typical
     - 1.237 / 0.057
     - 1.238 / 0.126
   * - ``func`` fast
     - 1.860 / 0.011
     - 1.861 / 0.045
   * - ``shift`` slow
     - 1.562 / 0.111
     - 1.612 / 0.213
   * - ``shift`` typical
     - 4.879 / 0.057
     - 4.888 / 0.126
   * - ``shift`` fast
     - 6.525 / 0.011
     - 6.518 / 0.045
   * - ``bist`` slow, typical, fast
     - as ``func``
     - as ``func``

.. list-table:: Clocks, ns
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``clk_core`` skew among balanced registers, slow / fast (limit 0.30 / 0.10)
     - 0.163 / 0.089
     - 0.200 / 0.097
   * - Worst gate enable slack, ``func`` and ``bist`` at slow
     - 1.396
     - 1.622

Function
--------

From ``signoff-12``: bench 18 of 18 items on the RTL, ``link_reset``,
``fb_reset`` and ``mute_fault`` among them, gatesim 24 of 24 on both
netlists, coverage 98.7% of lines and 98.1% of branches, mutants 28 of 30
and 19 of 20. Phase latency 13 cycles on the final netlist, BIST 20,508
cycles, throughput 200.005 kS/s. In CI's form: ``make units`` and ``make
test-units`` pass, the power-up runs 12 of 12 with their bad case, and the
short lockstep comparison of release 1.3 with release 2.0's copy 14 of 14
with its bad cases 5 of 5, from the main checkout.

Not done
--------

- Release 2.2 is not compared cycle by cycle with release 2.1. Its
  estimator waits longer after every stop, BIST and feedback reset, the
  power-up included, so every bin, update and DAC output after one
  differs by design.
- The clock power is 6.78 mW against the goal of 7.5 mW, 0.64 mW above
  release 2.1, because the skew trim takes in every leaf more than 80 ps
  below the latest register.
- The fast skew (0.097 ns) has 3 ps of margin and relies on the trim
  stage, which reads arrivals once and routes once.
