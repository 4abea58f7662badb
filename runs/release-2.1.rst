Release 2.1
===========

Release 2.1 is release 2.0 with an estimator that pauses while either of
its streams stops or the output is muted or ramping, laid out anew by the
mainline flow, with ``REVISION`` reading 0x0400. Pinout, die, pad ring,
macro placement, register map and memory windows are release 2.0's. Two
more clock gates in the capture unit and a skew trim stage in the flow
came with the layout (``runs/skew-1.rst``).

The fault
---------

The estimator pairs feedback sample n with reference n - D by counting
both streams, and its counts restarted only when its enable fell, on a
swap or on a reset. Its enable was ``CTRL.estimate_en`` without BIST. A
link soft reset stops the reference stream while the feedback runs on,
and ``CTRL.run`` low stops the feedback while the reference runs on, so
the pairing shifted by the samples one side missed, or no pair was
eligible any more. A mute or a fault trip left the pairing intact but
compared the full reference with a ramping or muted output. The locked
testbench's runs ``link_reset`` and ``mute_fault`` check both. On release
2.0's RTL (the lockstep copy of commit ``4e8255e``, with ``+revision=300``,
sign-off's bench check run on it alone) they fail:

.. code-block:: text

   check failed: estimation left on across a link reset: hot bin 0 samples, mean phase error 0 against 12 without it
   check failed: estimation left on across a stop of CTRL.run: hot bin 127 samples, mean phase error 8191 against 12 without it
   check failed: estimation through tx_mute: hot bin 346 samples, mean amplitude error -3119 against 0 without it
   check failed: estimation through CTRL.mute: hot bin 383 samples, mean amplitude error -3202 against 0 without it
   check failed: estimation through a fault trip: hot bin 364 samples, mean amplitude error -3708 against 0 without it

The estimator's enable is now ``CTRL.estimate_en`` with ``CTRL.run``, no
BIST, no link soft reset, no soft or hard mute, and the envelope gain at
unity (``rtl/argentite_core.sv``, ``env_at_full`` from the envelope
delay). While it is low the counts are held at zero, and when it rises
they restart together, as at a write of ``CTRL.estimate_en``. Both runs
pass on the RTL and on both netlists in ``signoff-11``.

Runs
----

#. ``signoff-11``: a clean clone of ``1a3c410`` beside the locked limits,
   empty build folders, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
   03:26 to 04:17 (51 minutes; synthesis, layout and GDS took under 3). SIGNOFF
   PASS ``argentite``: 29 checks passed, goals 6 of 6 among them (the
   three power goals), frozen, rebuilt, levels and faults not applicable,
   record written (16 rows, now in ``runs/signoff.csv``). The own checks
   passed on its final layout: clock report at slow and fast with its
   bad cases, current density, four-state outputs and phase latency of
   the final netlist, scan shift through all six chains with its five
   bad cases, leaf hold in ``func``, ``shift`` and ``bist`` with its bad
   case, and the gating report with its bad case. Its final DEF
   (``c71ff21c``) is the main checkout's byte for byte.
#. ``release-2.1``: ``signoff run signoff/argentite.toml --release --out
   build/signoff/release-2.1`` on the build of ``signoff-11`` with its
   record rows, 04:17 to 04:52 (35 minutes): SIGNOFF PASS ``argentite``
   with the release bars, 30 checks passed, record 18 of 18 against
   ``signoff-11``'s rows, lock and goals among them, nothing open; frozen,
   rebuilt, levels and faults not applicable. The release bars leave the
   kit's extra DRC rules out above 10,000 cells, so ``signoff-11`` is the
   run that judged them.
#. Hand-off: ``make -j3 handoff THREADS=4`` from the main checkout at
   ``82c677d``, with ``HANDOFF_FROM`` and ``SIGNOFF_REPORTS`` on
   ``signoff-11``'s final layout and reports (2 min 48 s): 26 files and a
   manifest, 293 input paths and output slacks at each corner equal to
   sign-off's, pinout equal to release 1.3's, revision ties 0x0400, GDS
   with seal ring and every fill layer. ``make test-handoff`` then failed
   in its own bad case for a flipped revision bit, which still expected
   release 2.0's value (bit 8 of 0x0300). The case now flips bit 10 of
   0x0400, and all 16 bad cases that run fail as they must (the
   mirrored-pad case needs release 1.3's DEF and was not run).

Before and after
----------------

From sign-off's reports of ``signoff-10`` (release 2.0) and
``signoff-11``.

.. list-table:: Power at typical on the workload, mW
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1
     - Target
   * - Total (``power_mw``)
     - 79.161
     - 79.901
     -
   * - Pads
     - 56.691
     - 56.685
     -
   * - Core (``power_mw - pad_power_mw``)
     - 22.470
     - 23.216
     - 32.5
   * - Clock
     - 5.450
     - 6.145
     - 7.5
   * - Sequential
     - 11.987
     - 12.016
     - 17.5
   * - Combinational
     - 4.473
     - 4.496
     -
   * - Macros
     - 0.560
     - 0.560
     -
   * - Energy of the workload run, nJ
     - 257,249
     - 259,653
     -

The clock power rose by 0.70 mW: the tree built to the tighter skew
bound has about 0.07 ns more insertion delay at slow, and the skew trim
added 87 buffers on leaves.

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Synthesized cells (limit 62,000)
     - 36,145
     - 36,105
   * - Placed cells, fillers aside
     - 43,864
     - 44,216
   * - Registers
     - 6,744
     - 6,744
   * - Cell area, um2
     - 799,236
     - 806,633
   * - Utilization
     - 51.7%
     - 51.9%
   * - Clock gates
     - 123
     - 125
   * - Spare cells (groups)
     - 990 (66)
     - 1,005 (67)
   * - Revision ties
     - 16 pairs, 0x0300
     - 16 pairs, 0x0400
   * - Wire length, um
     - 2,290,214
     - 2,314,722
   * - Vias
     - 333,841
     - 336,826
   * - Static IR drop, worse rail
     - 0.164% (1.96 mV)
     - 0.156% (1.87 mV)
   * - Current density, worst layer
     - 9.2% (Metal1)
     - 9.5% (Metal1)
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26

.. list-table:: Worst slack by mode and corner, ns (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - Release 2.0
     - Release 2.1
   * - ``func`` slow
     - 0.031 / 0.215
     - 0.031 / 0.111
   * - ``func`` typical
     - 1.237 / 0.136
     - 1.237 / 0.057
   * - ``func`` fast
     - 1.861 / 0.054
     - 1.860 / 0.011
   * - ``shift`` slow
     - 1.886 / 0.215
     - 1.562 / 0.111
   * - ``shift`` typical
     - 5.072 / 0.136
     - 4.879 / 0.057
   * - ``shift`` fast
     - 6.645 / 0.054
     - 6.525 / 0.011
   * - ``bist`` slow, typical, fast
     - as ``func``
     - as ``func``

The worst setup path is still the RF DAC outputs against the forwarded
clock. Worst hold at fast fell from 0.054 to 0.011 ns. It lies, as in
release 2.0, at the reference delay macro's address inputs
(``read_address[0]`` to ``A_ADDR[0]``), whose macro clock the skew trim
delays by one buffer. It passes, with less margin than before.

.. list-table:: Clocks, ns
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``clk_core`` skew among balanced registers, slow / fast (limit 0.30 / 0.10)
     - 0.191 / 0.099
     - 0.163 / 0.089
   * - ``clk_core`` arrivals, slow / fast
     - 2.06 to 2.27 / 0.86 to 0.96
     - 2.379 to 2.542 / 0.991 to 1.079
   * - Worst gate enable slack, ``func`` and ``bist`` at slow
     - 1.591
     - 1.396
   * - Port skew at the port registers
     - 0.079
     - 0.136
   * - Latest clock arrival (``clk_env``), slow
     - 2.602
     - 2.978

Function
--------

From ``signoff-11``: bench 18 of 18 items on the RTL, ``link_reset`` and
``mute_fault`` among them, gatesim 24 of 24 on both netlists, coverage
98.7% of lines and 98.2% of branches, mutants 28 of 30 and 19 of 20 with
the survivors of release 2.0 (15, 23, 91). Phase latency 13 cycles on
the final netlist, BIST 20,508 cycles, throughput 200.005 kS/s. In CI's
form: ``make units`` and ``make test-units`` pass, the power-up runs 12
of 12 with their bad case, and the lockstep comparison of release 1.3
with release 2.0's copy 21 of 21 (``tests/lockstep/README.rst``).

Not done
--------

- Release 2.1 is not compared cycle by cycle with release 2.0. Its
  estimator differs by design wherever estimation runs across a stop or
  a ramp, the power-up ramp after reset included, so every bin, update
  and DAC output after one differs.
- Hold at fast is 0.011 ns at the reference delay macro.
