The kit's extra DRC rules on the released layout
================================================

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells, and ``signoff/argentite.toml`` sets ``[decks] extra_rules =
false``, so neither ``signoff-4`` nor ``release-1.0`` ran them. After the
release they were run once, as run ``drc-extra-1``:

- what ran: ``signoff run --only drc`` with a copy of
  ``signoff/argentite.toml`` that differs only in ``extra_rules = true``
  (not committed), on the build of release 1.0 (clean checkout of
  ``12ed4ba``), 2026-12-21 22:28 to 23:49 UTC;
- how it ended: the kernel's out-of-memory killer stopped the sign-off
  command at 49 GB, after the kit's decks had finished, while it read
  their markers. The run gave no verdict, and it counts as failed.

The kit's decks had written their logs and marker files before that.
Sign-off runs the extra rules in six parts, ``drc/extra0`` to
``extra5``. The first five report no marker; ``extra5`` reports
14,277,524, every one of them a filler-space rule:

.. code-block:: text

   extra5.log: Number of DRC errors for maximum rule set: 14277524

   rule      markers    rule text in the deck
   M1Fil.b   1,626,244  Min. Metal1:filler space = 0.42
   M2Fil.b   3,723,489  Min. Metal2:filler space = 0.42
   M3Fil.b   2,497,365  Min. Metal3:filler space = 0.42
   M4Fil.b   2,838,685  Min. Metal4:filler space = 0.42
   M5Fil.b   3,591,741  Min. Metal5:filler space = 0.42

The counts per rule were read from ``drc/extra5.lyrdb`` by a short
Python count of its ``category`` entries; the rule texts are the deck's.

Cause
-----

``flow/fill.py`` draws the metal fill as 1.0 um squares on a grid of
1.3 um (1.4 um on Metal1), so neighbouring squares stand 0.3 um (0.4 um)
apart, under the kit's filler-space minimum of 0.42 um. The main deck,
which sign-off runs at every release, has no filler-space rule, which is
why ``drc-fill-4``, ``signoff-3``, ``signoff-4`` and ``release-1.0``
passed. The released GDS therefore breaks a rule of the kit, and needs
new fill before it goes to a foundry.

Next step: trial ``drc-extra-2``
--------------------------------

A grid of at least 1.42 um clears the rule. In a scratch checkout of
``12ed4ba`` on a build with the same final DEF, ``flow/fill.py`` was
changed in one line, the grid of every metal layer to 1.45 um (squares
0.45 um apart), ``make gds`` drew the fill again, and the same ``signoff
run --only drc`` with ``extra_rules = true`` ran on it (2026-12-21 23:59
UTC on). Neither change is committed. The fill then has 914,833 (Metal1)
to 1,602,619 (Metal2) squares per layer, against 991,607 to 1,996,402,
and the kit's density deck reports (its log, without the time stamps):

.. code-block:: text

   Activ      Density % = 37.00%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.49%  [Min = 15.00%]
   Metal1     Density % = 40.28%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.87%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 50.30%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 51.76%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.56%  [Min = 35.00%,  Max = 60.00%]

Counted in their marker files: density 0, the main deck's front end 0,
wells 0, back end 1,076 (all Pad.fR, where a bond pad meets its I/O cell,
which sign-off notes and does not count, as in ``release-1.0``), and the
extra rules' ``extra1`` to ``extra5``, the filler rules among them, 0.

``extra0`` reports no marker either, and sign-off's drc check passed
(run ended 2026-12-22 01:08 UTC, 4,135 s for the check):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4135 s
   SIGNOFF PARTIAL argentite-extra (not signed off): 1 passed; not run: lock, design, bench, [...]

So the 1.45 um grid clears every extra rule and keeps every density rule.
That was a DRC of the GDS alone: LVS, IR and the rest were not run on it.

The fill change and ``extra_rules = true`` were committed as ``fadacef``,
and release 1.1 was made from it (``runs/release-1.1.rst``): in its
``make signoff`` (run ``signoff-5``) the extra rules and every density
rule passed on the new fill, with the same densities as above.
