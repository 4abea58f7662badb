Release line 1
==============

Releases 1.1, 1.2 and 1.3 moved from the project's root into
``release-1/``, with a copy of every file that their build, sign-off and
own checks read, so that the root can become the mainline of release 2.0.
This record shows that the line still builds to the recorded final DEFs,
signs off and hands off from a clean checkout.

The line
--------

``release-1/`` holds release 1.3's commit byte for byte: the Makefile, the
design file, sources, testbench and unit tests, constraints, flow stages,
the ECO patches, stages and records in ``eco/``, scripts and own checks,
the Python model and the specification and pinout that sign-off and the
hand-off read. The tool files are in ``tools/release-1`` and the bench
vectors stay in ``tests/cases/bench``, both reached through links. The
sign-off configurations ``signoff/argentite-1.1.toml``, ``-1.2.toml`` and
``-1.3.toml`` point into the line, and release 1.1's 15 record rows are
named ``argentite-1.1``. ``release-1/line.sha256`` records all 286
files: the line, the tool files, the vectors and the three
configurations. ``make line-check`` compares them and runs before every
target of the line; ``make test-releases`` (in CI) shows it failing on a
touched tool file (``tools/release-1/synth.tcl``), a touched own-check
script (``release-1/scripts/clock_report.tcl``), a touched configuration
and bench vector, a removed and an added file and a moved link::

   test-releases: a line added to tools/release-1/synth.tcl
   line check: tools/release-1/synth.tcl differs: expected e174c875..., found 7a58b0e7...
   line check: FAIL as it must, PASS
   test-releases: a line added to release-1/scripts/clock_report.tcl
   line check: release-1/scripts/clock_report.tcl differs: expected e45869f5..., found 9f30c89b...
   line check: FAIL as it must, PASS

The mainline's sources at ``c69f6f7`` are release 1.3's copy::

   mainline origin: rtl tb tests/units tests/cases/reg_file of c69f6f7 against release-1/build/release-1.3/src
   mainline origin: every file equal, PASS

Runs
----

Run ``signoff-8`` is ``make signoff-1`` from a clean checkout of
``a7e34ee`` beside the locked limits, with empty build folders, on
2026-12-23 (106 min 37 s, exit 0). It rebuilt the three releases from
their sources, checked every copy and final DEF against its record
(``b4e504d2...``, ``780ec64c...``, ``11e32228...``), and signed off 1.3
and 1.2 side by side, then 1.1::

   signoff 1.3:
   SIGNOFF PASS argentite-1.3: 31 passed; not applicable: rebuilt, levels, faults
     clock report: pass at slow
     clock report: pass at fast
     current density: pass
     xcheck final netlist: PASS
     latency final netlist: PASS
     scan shift: PASS
     scan unlisted_spare_on_chain: FAIL as it must, PASS
     leaf hold: clknet_leaf_731__017_ func fast: before 6 sinks, 0.198002 ns, after 7 sinks, 0.198282 ns
     masks: PASS
     test masks: Activ fill square moved: FAIL as it must, with 'masks: FAIL: base layer Activ.filler 1/22 differs', PASS
   signoff 1.2:
   SIGNOFF PASS argentite-1.2: 31 passed; not applicable: rebuilt, levels, faults
   signoff 1.1:
   SIGNOFF PASS argentite-1.1: 30 passed; not applicable: frozen, rebuilt, levels, faults

(Eleven bad cases of the scan check, the frozen figures of both ECOs and
the other leaf-hold modes passed too and are left out above.) ``record``
passed 17 of 17 on each configuration, on ``argentite-1.1`` against the
renamed rows, and ``frozen`` 6 of 6 on both ECOs. The figures equal
those of ``signoff-7`` and ``release-1.3``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells
     - Cell area, um2
     - Setup, ns
     - Hold, ns
     - Power, mW
   * - ``argentite-1.1``
     - 37,485
     - 790,131
     - 0.0316
     - 0.0256
     - 100.79
   * - ``argentite-1.2``
     - 37,660
     - 804,202
     - 0.0316
     - 0.0256
     - 100.68
   * - ``argentite-1.3``
     - 37,620
     - 804,202
     - 0.0316
     - 0.0256
     - 100.69

``make -j3 handoff-1.3`` then stopped at once: the hand-off checks the
final DEF against ``doc/pinout.rst``, which the line did not hold.
``c1e00a1`` adds it to the line and its record. On the same checkout,
brought to ``c1e00a1``, ``make -j3 handoff-1.3`` took 6 min 8 s and
compared every file with release 1.3's recorded hand-off::

   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   pinout: the layout matches doc/pinout.rst: PASS
   revision ties: 16 bits read 0x0201
   handoff check: 27 files equal release-1/eco/release-1.3/handoff.sha256, PASS

and ``make test-handoff-1.3`` passed a copy with new dates and failed one
with a moved GDS point.

Run ``signoff-9`` repeats it on the line as it now stands: ``make
signoff-1`` and then ``make -j3 handoff-1.3`` and ``make
test-handoff-1.3``, from a clean checkout of ``c1e00a1`` beside the
locked limits with empty build folders, on 2026-12-23. ``make
signoff-1`` took 123 min 15 s (03:28 to 05:31, its first minutes beside
the end of ``signoff-8``) and exited 0. Every copy and final DEF equalled
its record::

   release check: 40 sources in . equal eco/release-1.1.sha256
   release check: final DEF b4e504d2... equals eco/release-1.1.sha256
   release check: 77 sources in build/release-1.2/src equal eco/release-1.2/record.sha256
   release check: final DEF 780ec64c... equals eco/release-1.2/record.sha256
   release check: 77 sources in build/release-1.3/src equal eco/release-1.3/record.sha256
   release check: final DEF 11e32228... equals eco/release-1.3/record.sha256

and the summary was that of ``signoff-8`` line for line: SIGNOFF PASS on
``argentite-1.3`` (31 passed), ``argentite-1.2`` (31) and
``argentite-1.1`` (30), ``record`` 17 of 17 and ``frozen`` 6 of 6 where
they apply, every own check passing and every bad case failing as it
must, with the same figures as the table above. The hand-off then gave::

   compare: the handed-off netlist, SPEF and SDC give sign-off's slacks: PASS
   pinout: the layout matches doc/pinout.rst: PASS
   spare list: 1095 spare cells in 73 groups
   revision ties: 16 bits read 0x0201
   masks: PASS
   handoff: GDS: seal ring, every fill layer and every cell present
   handoff: 27 files and MANIFEST in build/handoff
   handoff check: 27 files equal release-1/eco/release-1.3/handoff.sha256, PASS

in 7 min 36 s, ``sha256sum -c MANIFEST`` read all 27 files OK, and
``make test-handoff-1.3`` passed the copy with new dates and failed the
one with a moved GDS point.

Not run
-------

The mainline's own ``make signoff`` was not run: the mainline has no
final layout of its own yet, and it is not signed off. The line's record
leaves out the locked limits file, which sign-off's ``lock`` check holds
to the locked copy, and the installed tools and kit. The bench of
release 1.3 in the line keeps the power-up fault of ``runs/powerup-1.rst``,
since the line stays as released.
