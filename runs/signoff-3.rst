Whole sign-off of the final layout
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``6cdd85b`` with an empty build folder: synthesis, the layout stages, the
GDS with seal ring and fill, the whole sign-off with ``--record``, and then
the project's own checks on the final layout. It took 93 minutes on the
15-core machine, beside a DRC run and a CI run. Sign-off ended:

.. code-block:: text

   SIGNOFF PASS argentite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no locked files beside
it; the same configuration passes ``lock`` in the working copy, and CI
checks it. ``record`` wrote the run's figures to ``runs/signoff.csv``
(committed in ``3a44aec``), against which later runs are compared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2`` (``final-1``)
     - ``signoff-3``
   * - Verdict
     - FAIL: record; DRC open on 6 density rules
     - PASS
   * - Setup, hold slack (ns), every mode and corner
     - 0.036, 0.055
     - 0.032, 0.026
   * - Cells after synthesis
     - 38,139
     - 37,485
   * - Cell area (um2), wire length (um)
     - 804,840, 2,272,500
     - 790,131, 2,246,711
   * - Power, workload at typical (mW)
     - 102.2
     - 100.8
   * - Static IR drop
     - 0.24%
     - 0.24%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - DRC
     - 6 density rules fail
     - every rule of the main deck and every density rule pass
   * - LVS
     - 26 of 26
     - 26 of 26

The changes between the two: the two terms restored in the SPI slave and
the register file (``9fa1ae9``, refuted by their equivalence proofs),
synthesis on the flow platform's cell Liberty, the flow timed as sign-off
times it (``runs/timing-1.rst``), the extra shift hold and the delay cells
before the mute and fault synchronizers removed, two rounds of routed
setup repair, the kit's wide filler cells in the rows, and the own fill
(``runs/fill-1.rst``). The bench gained the seven BIST fault runs and the
single-action check of ``UPDATE`` writes, which catch mutants 8, 93 and
99.

The run's notes that say what a check left out:

.. code-block:: text

   note: not a full proof: 164 of 22020 compare points rest on 20000 random cycles
   note: listed with a reason, and not verified: other/rst_n
   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut30mA
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: survivor 15 (all): rtl/quadrature_mixer.sv:41: ...coarse_negate is never reset
   note: survivor 28 (all): rtl/reset_sync.sv:13: ...u_link_reset.held is never reset

Own checks on the layout
------------------------

.. code-block:: text

   current density: VSS Metal1       0.1131 mA/um of 1 ( 11.3%) at (351.67, 1738.80) pass
   current density: VDD Via2         0.0218 mA per cut of 0.4 (  5.5%) at (562.39, 1115.10) pass
   xcheck final netlist: PASS
   latency: carrier word 028f5c29, ... RF output settled at edge 23989, 13 cycles
   latency final netlist: PASS
   scan shift: PASS

The clock report failed in this run: the tree builder had put a buffer on
the clk_env divider's output, so the query that finds the divider, which
stopped at the first driver, missed it, and the divider (1.07 ns early by
design) counted among the balanced registers (1.18 ns of skew). The query
now walks back through buffers (``3a44aec``). Run again on the same
layout, the report passes:

.. code-block:: text

   clock report: clk_core         5899     2.174     2.286     0.112     0.300 pass
   clock report:   apart u_core.u_clock_control.slot[2]$_DFF_PN0_/CLK   1.107 ns (-1.068) divider of clk_env, ...
   clock report: pass at slow
   clock report: clk_core         5899     0.906     0.961     0.055     0.100 pass
   clock report: pass at fast

So ``make signoff`` exited 2 in this run, on the clock report alone. Its
bad case, a buffer inserted between divider and branch buffer, now passes
by design, so the case hides the branch buffer's name instead and fails
as it must.

What was not checked
--------------------

The kit's extra DRC rules; antenna rules at the pads' and bond pads'
inputs, whose LEF has no gate area; the rest noted above.
