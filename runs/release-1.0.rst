Release 1.0
===========

Release 1.0 is replaced by release 1.1 (``runs/release-1.1.rst``), whose
metal fill passes the kit's filler-space rule that this release's GDS
breaks (see What was not checked, below).

Release 1.0 is commit ``12ed4ba``. Its three steps ran one after the
other on a clean checkout of that commit, with an empty build folder, on
2026-12-21 (machine times, UTC):

#. ``make signoff`` (run ``signoff-4``, 19:55 to 21:10, 75 minutes):
   synthesis, the layout stages, the GDS with seal ring and fill, the
   whole sign-off, then the project's own checks on the final layout.
#. ``signoff run signoff/argentite.toml --release --out
   build/signoff/release`` (run ``release-1.0``, 21:10 to 22:17, 67
   minutes) on the same build.
#. ``make -j3 THREADS=4 handoff`` (22:17 to 22:21, 3 minutes) on the same
   build, against the reports of ``signoff-4``.

Each step started only once the one before it had passed. A CI run of the
same commit on another clean checkout ran beside the first step and was
green in 660 seconds.

The final DEF is byte for byte the one of ``signoff-3`` (``6cdd85b``,
SHA-256 beginning ``b4e504d2``): the flow is deterministic, and nothing
that the layout reads changed between the two commits. The GDS differs in
its bytes, as it carries the date of streaming. Every one of sign-off's
119 figures in ``signoff-4`` and in ``release-1.0`` equals that of
``signoff-3``, except the RTL simulator's run time.

Step 1: ``make signoff`` (``signoff-4``)
----------------------------------------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 289 s
   PASS  electrical   28 of 28 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  power        6 of 6 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1713 s
   PASS  lvs          26 of 26 items passed, 2946 s
   PASS  drc          3 of 3 items passed, 4087 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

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

This is the whole ``make signoff`` run after the clock report's fix in
``3a44aec``, which ``signoff-3`` predates.

Step 2: ``signoff run --release`` (``release-1.0``)
---------------------------------------------------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 256 s
   PASS  electrical   28 of 28 items passed, 244 s
   PASS  coverage     5 of 5 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 565 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  power        6 of 6 items passed, 969 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  lvs          26 of 26 items passed, 2816 s
   PASS  drc          3 of 3 items passed, 4024 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, and ``record`` compared the run's
17 figures with ``runs/signoff.csv`` within 2%. ``lock`` is not applicable
in a checkout with no locked files beside it; the working copy and CI
check it. The release's figures: worst setup +0.032 ns and worst hold
+0.026 ns over every mode and corner, 37,485 cells, cell area 790,131
um2, 100.8 mW, IR drop 0.24%, LVS 26 of 26, DRC 0 markers with every
density rule, coverage 98.7% of lines and 98.3% of branches, mutants 28
of 30 and 20 of 20 in control logic.

Step 3: ``make handoff``
------------------------

.. code-block:: text

   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   handoff: GDS: seal ring, every fill layer and every cell present
   handoff: 23 files and MANIFEST in build/handoff

The pinout check against ``doc/pinout.rst`` passed, ``sha256sum -c
MANIFEST`` reads every file OK, and the figures in ``doc/handoff.rst``,
``doc/test.rst`` and ``doc/integration.rst`` are those of this run and of
the two above.

What was not checked
--------------------

The kit's extra DRC rules (``[decks] extra_rules = false``, as sign-off
allows above 10,000 cells; sign-off notes that they were not run). Run
once afterwards on this build (``runs/drc-extra-1.rst``), they find the
metal fill's squares closer than the kit's filler-space minimum, 14.3
million markers, so the released GDS needs new fill before it goes to a
foundry.

The earlier release run
-----------------------

A release run at ``3a44aec`` (listed as ``release-trial`` in
``runs/runs.csv``) passed 29 checks too, but it ran on the build of
``signoff-3`` moved to that commit, not on an empty build, and its
hand-off stopped at the comparison with sign-off on ``tx_mute``'s setup
slack. ``12ed4ba`` fixed that comparison (``doc/handoff.rst``, Slack
against sign-off), and the release above replaces it.
