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

The kit's decks had written their logs and marker files before that. Of
the six parts of the extra rules, five report no marker. The sixth
reports 14,277,524, every one of them a filler-space rule:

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

Next step
---------

A grid of at least 1.42 um clears the rule. A trial with 1.45 um on every
metal layer was started after this run, on a scratch copy; its fill has
914,833 to 1,602,619 squares per layer (from 991,607 to 1,996,402), which
lowers each layer's fill by 8 to 20%. Whether its density and every extra
rule pass, and a new release with the new fill, are open.
