Release 1.2
===========

Release 1.2 is commit ``5b2ddbc``; its run record ``runs/signoff.csv``,
written by step 1 below, is committed in ``ccbe3d1``. It was made by a
functional ECO on release 1.1's routed layout (``fadacef``,
``runs/release-1.1.rst``), not by a new layout:

- a read-only ``REVISION`` register at SPI address 0x15 reading 0x0200
  (base-layer revision 2, metal revision 0), each bit from its own pair of
  tie cells with Metal3 stubs and a Metal3 jumper (``doc/interface.rst``,
  ``doc/handoff.rst``);
- 73 spare groups of 15 cells, 1,095 spare cells, every logic cell within
  149.9 um of a group.

The ECO's start is release 1.1's layout rebuilt by ``make start`` from a
copy of ``rtl/`` with ``eco/revision.diff`` reversed, at 8 threads, and
checked against ``eco/start.sha256``: in step 1 the 40 sources and the
final DEF (SHA-256 beginning ``b4e504d2``) equalled release 1.1's. Release
1.1 still builds from its own commit.

From release 1.3's checkout on, release 1.2 is built forward instead:
``make release-1.2`` applies ``eco/release-1.2/change.patch`` to a copy of
release 1.1's sources and runs ``eco/release-1.2/eco_change.tcl`` on the
base layout, and its final DEF equals the one of this release byte for
byte (``780ec64c...``, recorded in ``eco/release-1.2/record.sha256`` from
a clean build of ``5b2ddbc``).

Its three steps ran one after the other on a clean checkout of
``5b2ddbc``, with an empty build folder, on 2026-12-22 (machine times,
UTC):

#. ``make signoff SIGNOFF_FLAGS=--record`` (run ``signoff-6``, 14:14 to
   15:04, 50 minutes): synthesis of the new RTL, the start, the ECO stages,
   the GDS with seal ring and fill, the whole sign-off with the kit's
   extra DRC rules, then the project's own checks on the final layout.
#. ``signoff run signoff/argentite.toml --release --out
   build/signoff/release-1.2`` (run ``release-1.2``, 15:16 to 15:43, 27
   minutes) on the same build.
#. ``make -j3 THREADS=4 handoff`` (16:17 to 16:19, 75 seconds) on the
   same build, against the reports of ``signoff-6``.

Each step started only once the one before it had passed.

Step 1: ``make signoff`` (``signoff-6``)
----------------------------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  bench        18 of 18 items passed, 127 s
   PASS  grid         11 of 11 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   28 of 28 items passed, 152 s
   PASS  slack        57 of 57 items passed, 162 s
   PASS  corners      15 of 15 items passed, 170 s
   PASS  crossings    14 of 14 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  constrained  26 of 26 items passed, 255 s
   PASS  clocks       39 of 39 items passed, 255 s
   PASS  exceptions   3 of 3 items passed, 257 s
   PASS  sdc          32 of 32 items passed, 260 s
   PASS  coverage     5 of 5 items passed, 276 s
   PASS  frozen       6 of 6 items passed, 296 s
           note: clock_tree: frozen.except allows 73 changes
   PASS  macros       23 of 23 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 353 s
   PASS  gatesim      24 of 24 items passed, 484 s
   PASS  power        6 of 6 items passed, 537 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  routing      6 of 6 items passed, 834 s
   PASS  rtl          7 of 7 items passed, 979 s
   PASS  lvs          26 of 26 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 2760 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the record (15 figures
to ``runs/signoff.csv``). ``lock`` is not applicable in a checkout with no
locked files beside it; the working copy and CI check it. ``frozen``
compared the final layout with the start (``build/start/flow/final``):
placement, pins, pin order, outline and clock tree unchanged, the 73
clock-tree changes (the spare flops, new clock sinks tied low) allowed by
``except = ["spare_*"]``, and no ``except`` name matching nothing.

DRC: the marker files hold 0 items in the main deck's front end and wells,
the density deck and all six parts of the extra rules; the back end holds
the 1,076 Pad.fR markers where a bond pad meets its I/O cell, which
sign-off notes and does not count.

Then the project's own checks on the final layout, all passing (excerpt):

.. code-block:: text

   clock report: clk_core         5899     2.174     2.289     0.115     0.300 pass
   clock report: pass at slow
   clock report: clk_core         5899     0.906     0.961     0.055     0.100 pass
   clock report: pass at fast
   current density: VDD Metal1       0.1126 mA/um of 1 ( 11.3%) at (1093.64, 381.78) pass
   current density: VSS Metal1       0.1130 mA/um of 1 ( 11.3%) at (351.67, 1738.80) pass
   current density: VDD Via2         0.0218 mA per cut of 0.4 (  5.4%) at (562.39, 1115.10) pass
   current density: pass
   xcheck: 152453 output samples, none unknown
   xcheck final netlist: PASS
   latency: carrier word 028f5c29, phase register took the step at edge 23976, RF output settled at edge 23989, 13 cycles
   latency final netlist: PASS
   scan: 73 spare flops (spare_*)
   scan: 6721 flops on the chains and 73 spare flops of 6794 scan flops
   scan: chain 5 shifts 301 bits through 1121 flops
   scan shift: PASS
   make signoff exit 0 after 2980 s

Step 2: ``signoff run --release`` (``release-1.2``)
---------------------------------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 206 s
   PASS  coverage     5 of 5 items passed, 211 s
   PASS  mutants      2 of 2 items passed, 234 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  power        6 of 6 items passed, 619 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 808 s
   PASS  lvs          26 of 26 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1634 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 30 passed; not applicable: lock, rebuilt, levels, faults

The other 18 checks passed too (the log, ``build/signoff/release-1.2``,
lists all 30). With ``--release`` nothing may be open, and ``record``
compared the run's 17 figures with the record of step 1 within 2%.

Step 3: ``make handoff``
------------------------

.. code-block:: text

   pinout: the layout matches doc/pinout.rst: PASS
   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   handoff: GDS: seal ring, every fill layer and every cell present
   handoff: 25 files and MANIFEST in build/handoff

``sha256sum -c MANIFEST`` reads every file OK. The two new files are
``spare_cells.txt`` (1,095 cells in 73 groups of 15, 73 of them flops) and
``revision_ties.txt`` (16 pairs, "the layout gives 0x0200"), both written
from the final DEF. ``scan_chains.txt`` lists 87 flops on no chain (the 14
RF DAC flops and the 73 spare flops).

Before and after
----------------

Release 1.1's figures are those of ``release-1.1`` and ``signoff-5``
(``runs/release-1.1.rst``, the record of ``fadacef`` and the sign-off
column of the slack table in ``doc/handoff.rst`` at that commit); release
1.2's are those of ``signoff-6`` (its ``report.json``), equal in
``release-1.2`` wherever the record compares them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells of the synthesized netlist (``synth_cells``)
     - 37,485
     - 37,660
   * - Cell area
     - 790,131 um2
     - 804,202 um2
   * - Wire length
     - 2,246,710 um
     - 2,259,337 um
   * - Setup slack, func and bist: slow, typical, fast
     - 0.0316, 1.2375, 1.8610 ns
     - 0.0316, 1.2375, 1.8610 ns
   * - Setup slack, shift: slow, typical, fast
     - 1.6946, 4.9326, 6.5374 ns
     - 1.6943, 4.9325, 6.5373 ns
   * - Hold slack, func and bist: slow, typical, fast
     - 0.2020, 0.0984, 0.0256 ns
     - 0.2020, 0.0984, 0.0256 ns
   * - Hold slack, shift: slow, typical, fast
     - 0.2020, 0.0984, 0.0257 ns
     - 0.2020, 0.0984, 0.0257 ns
   * - Power, workload at typical
     - 100.79 mW
     - 100.68 mW
   * - IR drop, worse rail
     - 0.24%
     - 0.24% (2.8 mV)
   * - Density: Activ, GatPoly
     - 37.00, 17.49%
     - 37.03, 17.44%
   * - Density: Metal1 to Metal5
     - 40.28, 40.87, 50.30, 51.76, 52.56%
     - 40.30, 40.84, 50.28, 51.76, 52.55%
   * - Density: TopMetal1, TopMetal2
     - 49.47, 42.57%
     - 49.47, 42.57%
   * - Clock skew clk_core, slow and fast
     - 0.112, 0.055 ns
     - 0.115, 0.055 ns
   * - Current density, Metal1 and vias
     - 11.3%, 5.5%
     - 11.3%, 5.4%
   * - Coverage, mutants
     - 98.7% / 98.3%; 28 of 30, 20 of 20
     - 98.7% / 98.3%; 28 of 30, 20 of 20
   * - Frozen: cells added (expected)
     - not applicable
     - 1,158 (59 + 1,095 + 4 = 1,158)
   * - Frozen: cells removed, moved, resized (expected)
     - not applicable
     - 0, 0, 0 (0, 0, 0)
   * - Frozen: nets rerouted
     - not applicable
     - 597 (355 new + 34 with other pins + 208 with other wiring)

The expected counts: the ECO adds the 59 cells of the revision register
(27 gates that synthesis of the new RTL names ``u_revision_read._0NN_``
and 16 tie pairs), the 1,095 spare cells (73 groups of 15: eleven logic
cells and flop, three tielo and one tiehi) and the 4 fanout buffers that
repair put on the changed nets (``eco:`` lines of
``build/flow/eco_change/eco_change.log``); it removes, moves and resizes
no start cell. The nets were first counted by a comparison of the two
DEFs that was run by hand and not committed. They are now counted by
``scripts/def_compare.py``, which ``make frozen-figures`` runs on the
release's build (``FROZEN_EXPECT_1.2`` in the Makefile). On the start DEF
and the final DEF of a clean build of ``5b2ddbc`` it gives the same
figures as sign-off's ``frozen`` check: cells added 1,158, removed,
resized and moved 0 (fillers counted apart, since the ECO placed them
again), and 597 nets rerouted, namely 355 new nets, 34 start nets with
other pins and 208 start nets with the same pins and other wiring.

The 34 start nets with other pins are the nets on the registers' Q and D
pins that the patch names: the 16 word registers' inputs and 18 nets that
the new gates read. The ECO's log counts 32 of them because it counts
only the nets whose wires it destroyed itself. The other two,
``u_core._0121_`` and ``u_core._0128_`` (the outputs of ``held_addr[0]``
and ``held_addr[7]``), had already lost their wires when the ECO's repair
put the fanout buffers ``fanout9286`` and ``fanout9287`` on them ("This
repair removed the detailed wires of 2 net(s)" in the log), and the router
routed them again with the rest. Of the 208 nets with the same pins, 14
crossed the new Metal3 stubs and were destroyed by the ECO, and the others
are neighbours that the detailed router ripped up and routed again.

``synth_cells`` is the synthesis of the new RTL, 175 cells more than
release 1.1's: besides the 59 revision cells it restructures the register
file's read logic. The layout takes only the 59 by name; ``equiv`` proved
the final netlist equal to the new synthesis, and ``rtl`` to the RTL.

What was not checked
--------------------

The release run leaves the kit's extra DRC rules out, as the release bars
do above 10,000 cells, and notes it; ``signoff-6`` ran them on the same
GDS file. ``lock`` is not applicable in a checkout with no locked files
beside it.
