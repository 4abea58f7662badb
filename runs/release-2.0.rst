Release 2.0
===========

Release 2.0 is release 1.3's function, pinout, die, pad ring and macro
placement with 95 new clock gates in the core, laid out anew by the
mainline flow, with ``REVISION`` reading 0x0300. It draws 79.16 mW at
typical on the workload against release 1.3's 100.69 mW, and its core
22.47 mW against 42.56 mW, within the targets of ``doc/power.rst``.

Runs
----

#. ``signoff-10``: a clean clone of ``4e8255e`` beside the locked limits,
   empty build folders, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``,
   08:13 to 09:12 (59 minutes; the layout and GDS took about 6). SIGNOFF
   PASS ``argentite``: 29 checks passed, goals 6 of 6 among them (the
   three power goals), frozen, rebuilt, levels and faults not applicable,
   record written (16 rows). The own checks passed on its final layout:
   clock report at slow and fast with its bad cases, current density,
   four-state outputs of the final netlist, phase latency of the final
   netlist, scan shift through all six chains with its five bad cases,
   leaf hold in ``func``, ``shift`` and ``bist`` with its bad case. Its
   final DEF (``b76319da``) is the trial layout's of ``runs/power-2.rst``
   byte for byte.
#. The gating report (``make gating-report test-gating-report``, added in
   ``8d0cd98`` after the clone) was run from the main checkout on
   ``signoff-10``'s build: 123 gates, worst enable slack 1.591 ns in
   ``func`` and ``bist`` at slow, and the late-enable case fails as it
   must. Given the clone's build folder, make took its stamps, which name
   the files by path, as changed and ran the layout stages again in that
   folder; they wrote the same final DEF (``b76319da``), and the GDS was
   left as it was. The release run below was started after that.
#. ``release-2.0``: ``signoff run signoff/argentite.toml --release`` on
   the build of ``signoff-10`` with its record rows, then ``make -j3
   handoff THREADS=4``. The release run, 09:28 to 10:04 (36 minutes):
   SIGNOFF PASS ``argentite`` with the release bars, 30 checks passed,
   record 18 of 18 against ``signoff-10``'s rows, lock and goals among
   them, nothing open; frozen, rebuilt, levels and faults not
   applicable.
#. The hand-off in the clone stopped at its comparison with sign-off:
   ``spi_mosi`` hold read 1.718 ns in the hand-off session against the
   1.756 ns that sign-off lists, because sign-off lists only some of an
   input's paths and the session's worst ended at another register. The
   comparison now goes path by path for every input, with the three
   paths that end on bond pads, which the netlist leaves out, not
   compared (``fe306c0``). ``make -j3 handoff`` from the main checkout on
   ``signoff-10``'s layout and sign-off reports then passed: 26 files and
   a manifest, 294 input paths and output slacks at each corner equal to
   sign-off's, pinout equal to release 1.3's, revision ties 0x0300, GDS
   with seal ring and every fill layer, every timing model nearest its
   own corner; ``make test-handoff`` failed on each of the 16 bad cases it ran
   (the mirrored-pad case needs release 1.3's DEF and was not run).

Before and after
----------------

From sign-off's reports of runs ``release-1.3`` (release 1.3, the release
line's rebuild in ``signoff-9`` gave the same figures) and ``signoff-10``.

.. list-table:: Power at typical on the workload, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 2.0
     - Target
   * - Total (``power_mw``)
     - 100.686
     - 79.161
     -
   * - Pads
     - 58.130
     - 56.691
     -
   * - Core (``power_mw - pad_power_mw``)
     - 42.556
     - 22.470
     - 32.5
   * - Clock
     - 9.471
     - 5.450
     - 7.5
   * - Sequential
     - 25.216
     - 11.987
     - 17.5
   * - Combinational
     - 6.816
     - 4.473
     -
   * - Macros
     - 1.052
     - 0.560
     -
   * - Energy of the workload run, nJ
     - 313,909
     - 257,249
     -

Power by measure and by clock tree is in ``runs/power-2.rst``: every
measure's flops lost 70 to 100% of their clock-pin power, 3.87 mW of it
in the polar converter stages (M4).

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - Synthesized cells (limit 62,000)
     - 37,620
     - 36,145
   * - Placed cells, fillers aside
     - 45,049
     - 43,864
   * - Registers
     - 6,736
     - 6,744
   * - Cell area, um2
     - 804,202
     - 799,236
   * - Utilization
     - 51.8%
     - 51.7%
   * - Clock gates
     - 28
     - 123
   * - Spare cells (groups)
     - 1,095 (73), 6 used
     - 990 (66), none used
   * - Revision ties
     - 16 pairs, 0x0201
     - 16 pairs, 0x0300
   * - Wire length, um
     - 2,259,631
     - 2,290,214
   * - Vias
     - 340,110
     - 333,841
   * - Static IR drop, worse rail
     - 0.235% (2.82 mV)
     - 0.164% (1.96 mV)
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26

.. list-table:: Worst slack by mode and corner, ns (setup / hold)
   :header-rows: 1

   * - Mode, corner
     - Release 1.3
     - Release 2.0
   * - ``func`` slow
     - 0.032 / 0.202
     - 0.031 / 0.215
   * - ``func`` typical
     - 1.238 / 0.098
     - 1.237 / 0.136
   * - ``func`` fast
     - 1.861 / 0.026
     - 1.861 / 0.054
   * - ``shift`` slow
     - 1.694 / 0.202
     - 1.886 / 0.215
   * - ``shift`` typical
     - 4.932 / 0.098
     - 5.072 / 0.136
   * - ``shift`` fast
     - 6.537 / 0.026
     - 6.645 / 0.054
   * - ``bist`` slow, typical, fast
     - as ``func``
     - as ``func``

The worst setup path in both releases is the RF DAC outputs against the
forwarded clock (0.031 ns), which the gates do not touch. Worst hold rose
at fast from 0.026 to 0.054 ns; it now lies at the reference delay
macro's address inputs.

.. list-table:: Clocks, ns
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - ``clk_core`` skew among balanced registers, slow / fast (limit 0.30 / 0.10)
     - 0.115 / 0.055
     - 0.191 / 0.099
   * - Gated ``clk_core`` sinks, slow
     - (28 gates)
     - 4,313 sinks, 2.102 to 2.267
   * - Sign-off's clock skew figure, all sinks
     - 1.199
     - 0.675
   * - Port skew at the port registers
     - 0.062
     - 0.079
   * - Latest clock arrival (``clk_env``), slow
     - 2.299
     - 2.602
   * - Worst clock slew, ps
     - 52.2
     - 52.5

Function
--------

From ``signoff-10`` and the project's checks on ``4e8255e``:

- The twelve runs of the locked testbench pass on RTL, on the synthesized
  and on the final netlist from three random starts and all ones
  (gatesim 24 of 24), with 200.005 kS/s and BIST in 20,508 cycles, each
  macro seen failing alone.
- Coverage 98.72% of lines, 98.16% of branches; mutants 28 of 30 and 19
  of 20 in control logic. The survivors: the mixer's ``coarse_negate`` and
  the capture's ``cap_ack`` without reset, which no functional input can
  show (both reach 0 on the first edge in reset), and ``hit_take`` without
  its state term, which the lockstep scenario ``bin_write_back`` now
  catches (``make test-lockstep``).
- ``make lockstep``: release 1.3's RTL and release 2.0's agree at every
  pin each clock edge and every SPI read word in 23 runs.
- ``make hold-proofs``: 55 of 55 hold groups of release 1.3 keep their
  value with the enable low.
- ``make powerup``: 12 of 12 random power-on starts read every register.
- ``make units`` and ``make test-units``: every unit testbench passes and
  each of its 15 deliberate faults fails; ``make proofs``: the removal
  proofs hold against the gated units.
- Sign-off's ``equiv`` and ``rtl``: the final netlist equals the
  synthesized one and the RTL (160 of about 22,000 compare points rest on
  random cycles, as in release 1.3).

What failed or went unchecked
-----------------------------

- The first clean run of ``831ac28`` was stopped after 5 minutes of
  sign-off, because the lockstep comparison found RTL assertions that
  compared unknown table words with ``==`` (``2bd9ca1``), and the leaf
  hold and scan bad cases were then added to the own checks
  (``4e8255e``).
- Glitch power is left out (sign-off's activity has no cell delays).
- The pads' 1.44 mW drop was not broken down by cause.
- The unit testbenches and the removal proofs run with ``test_enable`` at
  0 only; the gates' test path is covered by the scan shift check.
- The RF DAC hand-off timing model keeps release 1.3's limits
  (``doc/handoff.rst``).
