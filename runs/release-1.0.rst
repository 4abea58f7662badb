Release 1.0
===========

Release 1.0 is commit ``3a44aec``: the layout of ``signoff-3`` with its
record, ``runs/signoff.csv``. Its runs were made as follows, and this
record says where that differs from a fresh build of the release commit.

#. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
   ``6cdd85b`` with an empty build folder (run ``signoff-3``, 93 minutes):
   SIGNOFF PASS, 28 checks. ``3a44aec`` adds to ``6cdd85b`` the record, the
   clock report's fix and its bad case, none of which the layout or
   sign-off's checks read.
#. That checkout was moved to ``3a44aec`` (``git pull``) and, on the same
   build folder, whose inputs the move left unchanged, ``signoff run
   signoff/argentite.toml --release --out build/signoff/release-1.0`` ran
   (75 minutes). The build was therefore not made again from
   an empty folder for this step.
#. ``make -j2 THREADS=1 handoff`` ran on the same build beside the release
   run (11 minutes), against the reports of ``signoff-3``.

Results
-------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 438 s
   PASS  electrical   28 of 28 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  ir           2 of 2 items passed, 2112 s
   PASS  lvs          26 of 26 items passed, 3384 s
   PASS  drc          3 of 3 items passed, 4485 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS argentite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a checkout with no locked files beside it;
the working copy and CI check it. With ``--release`` nothing may be open,
and ``record`` compared the run's 17 figures with ``runs/signoff.csv``
within 2%.

The hand-off wrote every view, but its comparison with sign-off failed on
one figure (the setup slack at ``tx_mute``, see ``doc/handoff.rst``), so
``make handoff`` stopped before the manifest. Its pinout check passed
against ``doc/pinout.rst``, and its GDS check found the seal ring, every
fill layer and all 168,681 components of the DEF.

What was not checked
--------------------

The kit's extra DRC rules (``[decks] extra_rules = false``). ``make
signoff`` was not run again whole after the clock report's fix; the
report passes on the same layout.
