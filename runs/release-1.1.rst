Release 1.1
===========

Release 1.1 is commit ``fadacef``. It replaces release 1.0 (``12ed4ba``,
``runs/release-1.0.rst``), whose GDS broke the kit's filler-space rule
(``runs/drc-extra-1.rst``). Two files changed between the two commits:

- ``flow/fill.py`` draws the metal fill of Metal1 to Metal5 on a grid of
  1.45 um instead of 1.3 um (1.4 um on Metal1), so that neighbouring 1 um
  squares stand 0.45 um apart, above the kit's filler space of 0.42 um;
- ``signoff/argentite.toml`` sets ``[decks] extra_rules = true``, so every
  whole run judges the kit's extra DRC rules. The release bars leave them
  out above 10,000 cells, so ``make signoff`` below is the run that judges
  them for this release.

Nothing that the layout stages read changed. Its three steps ran one after
the other on a clean checkout of ``fadacef``, with an empty build folder,
on 2026-12-22 (machine times, UTC):

#. ``make signoff`` (run ``signoff-5``, 01:30 to 02:52, 82 minutes):
   synthesis, the layout stages, the GDS with seal ring and fill, the
   whole sign-off with the extra rules, then the project's own checks on
   the final layout.
#. ``signoff run signoff/argentite.toml --release --out
   build/signoff/release`` (run ``release-1.1``, 02:52 to 03:50, 58 minutes) on the same
   build.
#. ``make -j3 THREADS=4 handoff`` (03:50 to 03:52, 2 minutes 21 seconds) on the same build, against
   the reports of ``signoff-5``.

Each step started only once the one before it had passed.

The final DEF is byte for byte the one of ``signoff-3``, ``signoff-4`` and
release 1.0 (SHA-256 beginning ``b4e504d2``). Every one of sign-off's 119
figures in ``signoff-5`` equals that of ``signoff-4``, except the RTL
simulator's run time (27.7 s against 26.4 s).

Step 1: ``make signoff`` (``signoff-5``)
----------------------------------------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 185 s
   PASS  slack        57 of 57 items passed, 194 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  power        6 of 6 items passed, 863 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1413 s
   PASS  lvs          26 of 26 items passed, 2454 s
   PASS  drc          3 of 3 items passed, 4585 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Unlike ``signoff-4``, this run carries no note that the extra rules were
left out. Its marker files (``drc/*.lyrdb``) hold 0 items in the main
deck's front end, wells and density, and in all six parts of the extra
rules (``extra0`` to ``extra5``); the back end holds the 1,076 Pad.fR
markers where a bond pad meets its I/O cell, which sign-off notes and does
not count. The kit's density deck reports (its log, without the time
stamps):

.. code-block:: text

   Activ      Density % = 37.00%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.49%  [Min = 15.00%]
   Metal1     Density % = 40.28%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.87%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 50.30%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 51.76%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.56%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 49.47%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 42.57%  [Min = 25.00%,  Max = 70.00%]

The fill stage (``build/flow/final/fill_*.log``) placed 914,833 squares
on Metal1, 1,602,619 on Metal2, 1,098,710 on Metal3, 1,240,986 on Metal4
and 1,567,386 on Metal5, and 35,276 Activ squares with GatPoly, as in the
trial ``drc-extra-2``.

Then the project's own checks on the final layout, all passing:

.. code-block:: text

   clock report: clk_core         5899     2.174     2.286     0.112     0.300 pass
   clock report: pass at slow
   clock report: clk_core         5899     0.906     0.961     0.055     0.100 pass
   clock report: pass at fast
   current density: VSS Metal1       0.1131 mA/um of 1 ( 11.3%) at (351.67, 1738.80) pass
   current density: VDD Via2         0.0218 mA per cut of 0.4 (  5.5%) at (562.39, 1115.10) pass
   current density: pass
   xcheck: 152453 output samples, none unknown
   xcheck final netlist: PASS
   latency: carrier word 028f5c29, phase register took the step at edge 23976, RF output settled at edge 23989, 13 cycles
   latency final netlist: PASS
   scan: 6721 of 6721 scan flops on the chains
   scan: chain 5 shifts 301 bits through 1121 flops
   scan shift: PASS

Step 2: ``signoff run --release`` (``release-1.1``)
---------------------------------------------------

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 195 s
   PASS  slack        57 of 57 items passed, 211 s
   PASS  coverage     5 of 5 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  power        6 of 6 items passed, 837 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  lvs          26 of 26 items passed, 2504 s
   PASS  drc          3 of 3 items passed, 3437 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, and ``record`` compared the run's
17 figures with ``runs/signoff.csv`` within 2%. Every one of its 119
figures equals that of ``release-1.0``, except the RTL simulator's run
time (32.1 s against 26.8 s): worst setup +0.032 ns and worst hold +0.026
ns over every mode and corner, 37,485 cells, cell area 790,131 um2, 100.8
mW, IR drop 0.24%, LVS 26 of 26, DRC 0 markers with every density rule,
coverage 98.7% of lines and 98.3% of branches, mutants 28 of 30 and 20 of
20 in control logic.

Step 3: ``make handoff``
------------------------

.. code-block:: text

   pinout: the layout matches doc/pinout.rst: PASS
   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   handoff: GDS: seal ring, every fill layer and every cell present
   handoff: 23 files and MANIFEST in build/handoff

``sha256sum -c MANIFEST`` reads every file OK. Against release 1.0's
hand-off, ``timing.txt``, ``scan_chains.txt`` and ``pinout.rst`` are byte
for byte the same; ``gds_layers.txt`` differs only in the metal fill's
counts (Metal1 914,833 against 991,607, Metal2 1,602,619 against
1,996,402, Metal3 1,098,710 against 1,368,101, Metal4 1,240,986 against
1,551,879, Metal5 1,567,386 against 1,954,366 squares), and the GDS is
118 MB against 119 MB. The figures in ``doc/handoff.rst``,
``doc/test.rst`` and ``doc/integration.rst`` are those of this run and of
the two above.

What was not checked
--------------------

The release run leaves the kit's extra DRC rules out, as the release bars
do above 10,000 cells, and notes it; ``signoff-5`` ran them on the same
GDS file (step 1). As in release 1.0, ``lock`` is not applicable in a
checkout with no locked files beside it; the working copy and CI check it.
