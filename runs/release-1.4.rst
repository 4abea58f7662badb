Release 1.4
===========

Release 1.4 is release 1.3 changed in metal alone, on release 1.2's base
layers: it gets release 2.2's estimator enable and ``REVISION`` 0x0202.
Pinout, die, pads, cells and their places are release 1.3's.

The fault
---------

Release 1.3's estimator ran whenever ``CTRL.estimate_en`` was set and
BIST was off, so a link soft reset, a stop of ``CTRL.run``, a mute, a
fault trip and a feedback reset all spoiled its pairing or its bins, as
in release 2.0. With the locked testbench (``+revision=201``, sign-off's
lock, design and bench checks alone, run ``fn-13``) three runs fail and
the other nine pass:

.. code-block:: text

   fail run/test=mute_fault: check failed: estimation through tx_mute: hot bin 346 samples, mean amplitude error -3119 against 0 without it
   fail run/test=link_reset: a link reset: mean phase error 1048576 over 0 samples with estimation left on, -14 from a fresh start
   fail run/test=fb_reset: feedback reset: mean phase error 2293 over 299 samples with estimation left on, 1979 from a fresh start

The change (``release-1/eco/release-1.4/change.patch``) gives release
1.3's core the mainline's enable: ``CTRL.estimate_en`` with ``CTRL.run``,
no BIST, no link soft reset, no soft or hard mute, the envelope gain at
unity (``env_at_full``), and 16 demodulator results since ``CTRL.run``
rose, BIST ended or the feedback reset ended. It also sets ``REVISION``
to 0x0202 and gives the copy the locked chip testbench. On its RTL all 18
bench items pass with ``+revision=202`` (run ``fn-14``), with the same
figures as release 2.2's RTL (six stops 49 units from a fresh start on
average, feedback reset 2,083 against 1,979).

The ECO
-------

``release-1/eco/release-1.4/eco_metal.tcl`` works on release 1.3's final
database and changes only the pins of spare cells and the routing.

.. code-block:: text

   eco: estimator enable on u_core._2754_, 6 readers
   eco: 1 ANDs of estimate_en and ~bist_active beside it: u_core._3839_
   eco: fb_valid from u_core.u_feedback_demod.u_polar.valid\[9\]$_DFF_PN0_, inverted on u_core._2882_
   eco: 25 spare cells used, 7 estimator pins moved to u_core.estimate_run
   eco: revision jumpers of bits 0 and 1 redrawn for 0x0202
   eco: cells added 0, removed 0, moved 0, resized 0

Synthesis had folded ``CTRL.estimate_en`` and not-BIST into two places:
the net that the estimator's enable pins read, and an AND4 that feeds the
bin accumulator, the reference delay and its macro's enable. A first
build moved only the first, and sign-off's equivalence and rtl checks
failed on 81 registers. The script now moves both and stops on any other
reader of ``CTRL.estimate_en`` outside the register file and the chains.

The five count flops are spare flops of five groups (``c01_r03``,
``e35``, ``c02_r02``, ``e27``, ``e30``), each on the nearest ``clk_core``
leaf with at least 0.1 ns of fast hold margin in every mode, spliced into
a scan chain between two of that leaf's registers and reset from the
nearest ``rst_fb_n`` buffer. Twenty spare gates form the count and the
enable, with the late ``hard_mute`` entering the last gate. The revision
jumpers on Metal3 move bit 0 back to its low tie and bit 1 to its high
tie. The chains hold 1,121 to 1,122 flops.

Timing of the final layout from ``eco_timing.tcl`` (every mode at each
corner, extracted): the whole layout as release 1.3 (setup 0.030 ns at
slow in ``func`` and ``bist``, hold 0.205 ns at slow and 0.034 ns at fast).
The count's D pins have at least 5.44 ns of setup at slow and 0.29 ns of
hold at fast, the spliced scan inputs at least 0.18 ns of hold at fast.
The worst path through the change is the reference delay macro's enable,
0.58 ns of setup at slow (2.17 ns in release 1.3).

Runs
----

#. ``fn-13`` and ``fn-14``: sign-off's lock, design and bench checks with
   the locked testbench on release 1.3's RTL (``+revision=201``, fails as
   above, 15 of 18 items) and on release 1.4's RTL (``+revision=202``, 18
   of 18).
#. Build: ``make -C release-1 release-1.4`` from an empty build folder,
   twice, gave the final DEF ``ffe3a693`` both times, and releases 1.1 to
   1.3 still gave ``b4e504d2``, ``780ec64c`` and ``11e32228``.
#. ``signoff-l14``: a clean clone of ``b3d1e56`` beside the locked limits,
   empty build folders, ``make -C release-1 gds-1.3 gds-1.4``, then ``make
   line-design-1.4 signoff-line-1.4 SIGNOFF_FLAGS=--record``, 08:51 to
   09:52 for the sign-off (61 minutes, beside the CI run of ``93e2332``).
   SIGNOFF PASS ``argentite-1.4``: 30 checks passed, frozen among them
   (release 1.3's base layers, pins, outline and clock tree, but for the
   five spare flops), goals 3 of 3, record written (15 rows, now in
   ``runs/signoff.csv``). The line's own checks passed on its layout:
   clock report at slow and fast, current density, four-state outputs and
   phase latency (13 cycles) of the final netlist, scan shift with its 11
   bad cases, frozen figures (no cell added, removed, moved or resized),
   hold at the five changed leaves before and after in ``func``,
   ``shift`` and ``bist`` at fast (0.165 to 0.199 ns after), and masks
   against release 1.3 (metal, via and metal fill only) with their bad
   cases.
#. ``release-1.4``: ``signoff run signoff/argentite-1.4.toml --release
   --out release-1/build/signoff/release-1.4`` on the build of
   ``signoff-l14`` with its record rows, 10:29 to 10:55 (26 minutes):
   SIGNOFF PASS ``argentite-1.4`` with the release bars, 31 checks passed,
   frozen and record 17 of 17 among them, nothing open; rebuilt, levels
   and faults not applicable.

.. list-table:: Figures from sign-off, release 1.3 (``signoff-9``) and release 1.4 (``signoff-l14``)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power at typical on the workload, mW
     - 100.686
     - 98.799
   * - Core, clock and sequential power, mW
     - 42.6, 9.5, 25.2
     - 42.1, 9.5, 25.0
   * - Worst setup (slow), worst hold (fast), ns
     - 0.0316, 0.0256
     - 0.0316, 0.0258
   * - Synthesized cells of the sources
     - 37,620
     - 37,459
   * - Cell area, um2
     - 804,202
     - 804,202
   * - Wire length, um
     - 2,259,630
     - 2,265,071
   * - Static IR drop, worse rail
     - 0.24%
     - 0.23%
   * - Coverage, lines and branches
     -
     - 98.7%, 98.2%
   * - Mutants, all and control
     -
     - 28 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, 26 of 26
     - 0, 26 of 26

The power fell by 1.9 mW on the workload; it is not broken down by unit.
Cell area is equal, since every cell stays; the synthesized count is that
of a fresh synthesis of the sources, which the layout does not use.

Not done
--------

- Release 1.4 has no hand-off views. ``make handoff-1.3`` still builds
  release 1.3's.
- The chain check for spare flops reset from ``rst_fb_n``
  (``release-1/tests/scan/chains_reset.py``) was seen to fail on an
  edited record by hand; no bad case covers it.
- The copy's unit tests are release 1.3's; no unit testbench covers the
  new enable.
