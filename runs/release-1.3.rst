Release 1.3
===========

Release 1.3 is commit ``658e238``; its run record ``runs/signoff.csv``,
written by step 1 below, is committed after it. It is a metal-only ECO on
release 1.2's routed layout (``runs/release-1.2.rst``), made for a change
request: a power-amplifier fault must trip, not just gate.

- ``pa_fault``, once synchronized, sets a trip flag that keeps both
  outputs muted after the pin falls, until the host writes 1 to
  ``STATUS`` [4]; a set beats a clear, ``IRQ_ENABLE`` [4] interrupts on
  it, and the core reset clears it (``doc/interface.rst``).
- ``REVISION`` reads 0x0201: metal revision 1.

The sources are release 1.1's ``rtl/`` and ``tb/`` with
``eco/release-1.2/change.patch`` and then ``eco/release-1.3/change.patch``
applied to copies in the build folder. The layout is
``eco/release-1.3/eco_metal.tcl`` on release 1.2's final database: six
spare cells of group ``c02_r03`` take the flag and its logic, the flag's
flop joins the ``clk_core`` leaf ``clknet_leaf_731__017_`` and scan chain
2, and ``REVISION`` bit 0's Metal3 jumper is drawn to the high tie. No
cell is added, removed, moved or resized.

Its three steps ran one after the other on a clean checkout of
``658e238`` in a folder beside the locked limits, with an empty build
folder, on 2026-12-22 (machine times, UTC):

#. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` (run
   ``signoff-7``, 21:34 to 23:33, 119 minutes): the base, release 1.2 and
   release 1.3 built to GDS, each checked against its record, the whole
   sign-off of the three configurations, two side by side, with the kit's
   extra DRC rules, and the project's own checks on each final layout.
   All three sign-offs passed and every own check of 1.2 and 1.3 passed,
   but ``make`` exited 2: on the base, after the clock report, current
   density, four-state, latency and scan shift checks had passed, the scan
   check's bad cases stopped because the base has no spare flop to damage
   (``scan: no unused spare flop in build/flow/final/argentite_chip.v to
   damage``). The fault was in the list of own checks, which ran the bad
   cases on the base, not in a layout. ``029cf56`` runs them on the
   releases only, and ``make own-checks-base`` at ``029cf56`` on the same
   checkout and build (23:37 to 23:44) passed.
#. ``signoff run signoff/argentite-1.3.toml --release --out
   build/signoff/release-1.3`` (run ``release-1.3``, 22:49 to 23:22) on the same build.
#. ``make -j3 handoff`` (23:25 to 23:32) on the same build, against the reports of
   ``signoff-7``.

The release run started once the sign-off of the 1.3 configuration in
step 1 had passed and written its record rows, and the hand-off once the
release run had passed, while step 1 went on with the base's sign-off and
own checks on the same build, which neither of them reads.

Step 1: ``make signoff`` (``signoff-7``)
----------------------------------------

Every copy and final DEF equalled its record before sign-off started:

.. code-block:: text

   release check: 40 sources in . equal eco/release-1.1.sha256
   release check: final DEF b4e504d2... equals eco/release-1.1.sha256
   release check: 77 sources in build/release-1.2/src equal eco/release-1.2/record.sha256
   release check: final DEF 780ec64c... equals eco/release-1.2/record.sha256
   release check: 77 sources in build/release-1.3/src equal eco/release-1.3/record.sha256
   release check: final DEF 11e32228... equals eco/release-1.3/record.sha256

The sign-off of the 1.3 configuration (``signoff/argentite-1.3.toml``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  bench        18 of 18 items passed, 166 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   28 of 28 items passed, 190 s
   PASS  slack        57 of 57 items passed, 202 s
   PASS  corners      15 of 15 items passed, 203 s
   PASS  grid         11 of 11 items passed, 211 s
   PASS  crossings    14 of 14 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  coverage     5 of 5 items passed, 303 s
   PASS  constrained  26 of 26 items passed, 368 s
   PASS  clocks       39 of 39 items passed, 372 s
   PASS  exceptions   3 of 3 items passed, 373 s
   PASS  sdc          32 of 32 items passed, 375 s
   PASS  frozen       6 of 6 items passed, 406 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  macros       23 of 23 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  power        6 of 6 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  rtl          7 of 7 items passed, 1455 s
   PASS  lvs          26 of 26 items passed, 2265 s
   PASS  drc          3 of 3 items passed, 3678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS argentite-1.3: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.2 configuration ended ``SIGNOFF PASS argentite-1.2: 30 passed``
with ``frozen`` 6 of 6 against the base (1,158 cells added, 597 nets
rerouted), and the base configuration ended ``SIGNOFF PASS argentite: 29 passed`` (``frozen`` not applicable, as for release 1.1).

The own checks on release 1.3's final layout, from
``build/signoff/1.3-own.log``:

.. code-block:: text

   clock report: clk_core         5900     2.174     2.289     0.115     0.300 pass
   clock report: changed leaf clknet_leaf_731__017_, 7 sinks
   clock report: clk_core         5900     0.906     0.961     0.055     0.100 pass
   current density: VDD Metal1       0.1126 mA/um of 1 ( 11.3%) at (1093.64, 381.78) pass
   current density: VDD Via2         0.0218 mA per cut of 0.4 (  5.4%) at (562.39, 1115.10) pass
   xcheck final netlist: PASS
   latency: carrier word 051eb852, phase register took the step at edge 35456, RF output settled at edge 35469, 13 cycles
   scan: chain 2 holds 1121 flops from adc_data[2] to envdac_data[2], 22 inverters
   scan: 72 unused spare flops and 1017 unused spare gates and ties (spare_*)
   scan: 6722 flops on the chains and 72 unused spare flops of 6794 scan flops
   scan shift: PASS
   scan unlisted_spare_on_chain: FAIL as it must, PASS
   def compare: cells added 0, fillers added 0
   def compare: cells removed 0, fillers removed 0
   def compare: cells resized 0, fillers resized 0
   def compare: cells moved 0, fillers moved 0
   def compare: nets rerouted 20: new 7 (0 of them unrouted), removed 1, other pins 12, same pins and other wiring 0
   leaf hold: clknet_leaf_731__017_ func fast: before 6 sinks, 0.198002 ns, after 7 sinks, 0.198282 ns
   leaf hold: clknet_leaf_731__017_ shift fast: before 6 sinks, 0.197990 ns, after 7 sinks, 0.198270 ns
   leaf hold: clknet_leaf_731__017_ bist fast: before 6 sinks, 0.198002 ns, after 7 sinks, 0.198282 ns
   differing layers: Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0, Metal4.drawing 50/0, Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0, Metal5.filler 67/22
   masks: PASS
   test masks: Metal3 shape moved: passed as it must, with 'differing layers: Metal3.drawing 30/0', PASS
   test masks: Activ fill square moved: FAIL as it must, with 'masks: FAIL: base layer Activ.filler 1/22 differs', PASS
   test masks: file against itself: passed as it must, with 'differing layers: none', PASS

All eleven bad cases of the scan check failed as they must, and the
changed leaf's seven sinks arrive within 1 ps of each other at both
corners (``build/release-1.3/flow/clock/*.log``).

Step 2: release run (``release-1.3``)
-------------------------------------

``signoff run signoff/argentite-1.3.toml --release --out
build/signoff/release-1.3``, 22:49 to 23:22 (33 minutes), in the same
checkout and build, beside the locked limits, so ``lock`` was judged and
passed. It started once the 1.3 configuration's run in step 1 had passed
and written its record rows, while step 1 still ran the base's sign-off.
The release bars leave the kit's extra DRC rules out above 10,000 cells;
step 1 judged them.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  bench        18 of 18 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  grid         11 of 11 items passed, 134 s
   PASS  electrical   28 of 28 items passed, 136 s
   PASS  slack        57 of 57 items passed, 145 s
   PASS  corners      15 of 15 items passed, 147 s
   PASS  crossings    14 of 14 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  constrained  26 of 26 items passed, 224 s
   PASS  clocks       39 of 39 items passed, 224 s
   PASS  exceptions   3 of 3 items passed, 232 s
   PASS  sdc          32 of 32 items passed, 233 s
   PASS  frozen       6 of 6 items passed, 272 s
   PASS  coverage     5 of 5 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  macros       23 of 23 items passed, 394 s
   PASS  routing      6 of 6 items passed, 463 s
   PASS  gatesim      24 of 24 items passed, 496 s
   PASS  power        6 of 6 items passed, 572 s
   PASS  ir           2 of 2 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 1024 s
   PASS  lvs          26 of 26 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1993 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite-1.3: 31 passed; not applicable: rebuilt, levels, faults

Step 3: ``make handoff``
------------------------

``make -j3 handoff``, 23:25 to 23:32 (7 minutes), on the same build,
against the reports of the 1.3 configuration in ``signoff-7``:

.. code-block:: text

   worst slow_1p08V_125C func setup sign-off 0.0316 netlist 0.0316 (+0.0 ps) agrees
   worst slow_1p08V_125C shift setup sign-off 1.6943 netlist 1.6943 (+0.0 ps) agrees
   ports slow_1p08V_125C: 94 port slacks of sign-off compared with the netlist
   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   # 1089 cells free of 1095 in 73 groups of 15, 72 free flops; 6 used, listed apart
   # the layout gives 0x0201
   masks: PASS
   handoff: GDS: seal ring, every fill layer and every cell present
   handoff: 27 files and MANIFEST in build/handoff

``sha256sum -c MANIFEST`` reads every file OK. The new files are
``used_spares.txt`` (the six cells of group ``c02_r03`` with their new
function and the net on each pin) and ``masks.txt`` (every GDS layer of
release 1.2 and 1.3 with its shape counts and XOR area; Metal2 to Metal5,
their fill and Via1 to Via4 differ, every base layer is the same).
``spare_cells.txt`` lists the 1,089 free spare cells, ``revision_ties.txt``
reads 0x0201, and ``scan_chains.txt`` lists 86 flops on no chain (14 RF DAC
flops and 72 spare flops). The model differences against sign-off are
those of release 1.2 (RF DAC -181/-182 ps at slow, -114/-110 ps at
typical, -74 ps at fast).

Frozen figures
--------------

Sign-off's ``frozen`` check, with release 1.2's final DEF as the start,
``keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]``
and ``except = ["spare_c02_r03_flop"]``, passed 6 of 6 items and reported
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 20. ``make frozen-figures``
(``scripts/def_compare.py`` on the two DEFs, with ``--expect`` of 0 for
every cell count, fillers included) derives the same counts: the 20 nets
are 7 new nets (``trip``, ``trip_next``, ``trip_next_n``, ``fault_held``,
``write_status``, ``fault_clear_n`` and bit 0's freed low-tie net), 1
removed net (bit 0's high-tie net, joined to ``revision[0]``) and 12
start nets with other pins: the leaf, the reset net ``net5091``, the scan
enable ``net616``, the chain link ``sample_count[20]``, the fault net
``net2447`` (three readers moved to ``fault_held``, two spare inputs
added), the inverted STATUS write strobe ``_0692_``, ``data_word[4]``'s
output ``_0029_``, ``revision[0]`` and group ``c02_r03``'s four tie nets.
No other net was routed again.

Before and after
----------------

Release 1.2's figures are those of its configuration in ``signoff-7``
(equal to ``signoff-6``'s, ``runs/release-1.2.rst``), release 1.3's those
of ``signoff-7`` and its own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells of the synthesized netlist (``synth_cells``)
     - 37,660
     - 37,620
   * - Placed cells, cell area
     - 45,049, 804,202 um2
     - 45,049, 804,202 um2
   * - Wire length, vias
     - 2,259,337 um, 340,087
     - 2,259,631 um, 340,110
   * - Setup slack, func and bist: slow, typical, fast
     - 0.0316, 1.2375, 1.8610 ns
     - 0.0316, 1.2375, 1.8610 ns
   * - Setup slack, shift: slow, typical, fast
     - 1.6943, 4.9325, 6.5373 ns
     - 1.6943, 4.9325, 6.5373 ns
   * - Hold slack, func and bist: slow, typical, fast
     - 0.2020, 0.0984, 0.0256 ns
     - 0.2020, 0.0984, 0.0256 ns
   * - Hold slack, shift: slow, typical, fast
     - 0.2020, 0.0984, 0.0257 ns
     - 0.2020, 0.0984, 0.0257 ns
   * - Hold at the changed leaf's sinks, fast, func/shift/bist
     - 0.1980 / 0.1980 / 0.1980 ns (6 sinks)
     - 0.1983 / 0.1983 / 0.1983 ns (7 sinks)
   * - Clock skew clk_core, slow and fast
     - 0.115, 0.055 ns
     - 0.115, 0.055 ns
   * - Power, workload at typical
     - 100.68 mW
     - 100.69 mW
   * - IR drop, worse rail
     - 0.24% (2.8 mV)
     - 0.24% (2.8 mV)
   * - Current density, Metal1 and vias
     - 11.3%, 5.4%
     - 11.3%, 5.4%
   * - Density: Activ, GatPoly
     - 37.03, 17.44%
     - 37.03, 17.44%
   * - Density: Metal1 to Metal5
     - 40.30, 40.84, 50.28, 51.76, 52.55%
     - 40.30, 40.84, 50.28, 51.76, 52.55%
   * - Coverage, mutants
     - 98.7% / 98.3%; 28 of 30, 20 of 20
     - 98.7% / 98.3%; 28 of 30, 20 of 20
   * - Frozen: cells added, removed, resized, moved (expected)
     - 1,158, 0, 0, 0 against release 1.1
     - 0, 0, 0, 0 (0, 0, 0, 0)
   * - Frozen: nets rerouted
     - 597 against release 1.1
     - 20 (7 new, 1 joined, 12 with other pins)
   * - Changed masks against the release before
     - base layers changed (cells added)
     - Metal2 to Metal5, their fill, Via1 to Via4
   * - Scan chains
     - 1,120 x 5 and 1,121 (chain 5), 73 spare flops off the chains
     - chains 2 and 5 of 1,121, 72 spare flops off the chains
   * - ``REVISION``
     - 0x0200
     - 0x0201

``synth_cells`` is the synthesis of 1.3's copy, 40 cells fewer than 1.2's:
synthesis restructures the register file and output control around the
trip flag. The layout takes none of it: equivalence proved the final
netlist, with the spare cells standing for the flag and its logic, equal
to that synthesis, and ``rtl`` proved it against the patched RTL.

What was not checked
--------------------

The release run leaves the kit's extra DRC rules out, as the release bars
do above 10,000 cells; ``signoff-7`` judged them on the same GDS files with
no marker. The trip flag's logic uses two nets of release 1.2's netlist by
their synthesis names, ``_0692_`` (the inverted STATUS write strobe, a
NAND3 that clears the sticky bits) and ``net2447`` (the synchronized fault
after its buffer); only the equivalence proof against the synthesis of
1.3's copy confirms that they carry those functions. The leaf was judged
for hold at the fast corner in each mode, and the slow and typical corners
only by sign-off. The flag's set and a clear landing in the same cycle is
not simulated, and the outputs after a reset clear are not checked. The
chip was not simulated with delays.
