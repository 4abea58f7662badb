Hand-off views
==============

Release 2.2 of Argentite-EXC is handed over as one flat chip of 2,617 by
2,617 um with its 80 pads and seal ring. It is a new base-layer release
(``REVISION`` reads 0x0500) with the die, pad ring, pinout and macro
placement of release 1.3, so the board and package stay as they are.
``make handoff`` writes every view from the final layout of the mainline:
the GDS, an abstract LEF, the logical and power netlists, SPEF and a
Liberty timing model for each corner, the SDC of each mode at each
corner, the pad list with its comparison against release 1.3's pinout,
the scan chain order, the spare cells, the revision ties and a timing
summary, with a manifest of checksums. The views are build outputs and
are never committed.

Release 1.3's views are made from the release line with ``make
handoff-1.3`` and compared with its recorded hand-off
(``release-1/eco/release-1.3/handoff.sha256``).

Making the views
----------------

Build the final layout and its GDS, run sign-off on it, then write the
views::

    make gds
    make signoff
    make handoff THREADS=4
    cd build/handoff && sha256sum -c MANIFEST

The hand-off reads the final DEF, database and GDS by path and never
starts a layout stage. It first writes every view and ``MANIFEST``, then
checks the GDS and compares its slacks with those of sign-off's run of the
same layout. ``make handoff`` passes only when both checks pass, so a
folder with a manifest but a failed ``make handoff`` is not ready to hand
over. The variables below change what it reads.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Variable
     - Default
     - Use
   * - ``HANDOFF``
     - ``build/handoff``
     - Folder of the views
   * - ``HANDOFF_FROM``
     - ``build/flow/final``
     - Folder of the final DEF, database and GDS
   * - ``SIGNOFF_REPORTS``
     - ``build/signoff/argentite``
     - Sign-off's results of the same layout
   * - ``HANDOFF_REVISION``
     - ``0x0500``
     - Value that the revision ties must give
   * - ``PINOUT_REFERENCE_DEF``
     - empty
     - Release 1.3's final DEF, for an exact comparison of pads and pins

``make handoff`` runs one session for the abstract and netlists and, at
each corner, an extraction, a constraints session, a timing model and four
timing sessions on the handed-off files. With one job of four threads it
took 5 minutes 42 seconds and 6 minutes 2 seconds in two runs on release
1.3's final layout.

Files
-----

Sizes are those of a run on an earlier, ungated layout of the mainline
(DEF SHA-256 beginning ``5625f817``), except for ``scan_chains.txt`` and
``revision_ties.txt``, which that run could not write, and whose sizes
are from the run on release 1.3's final layout. The hand-offs of releases
2.0 and 2.1 (runs ``release-2.0`` and ``release-2.1``) have the same 26
files.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - File
     - Contents
     - Size
   * - ``argentite_chip.gds``
     - Layout with seal ring and fill, as ``make gds`` wrote it
     - 118 MB
   * - ``gds_layers.txt``
     - Seal ring, fill shapes per layer and placed cells found in the GDS
     - 1 kB
   * - ``argentite_chip.lef``
     - Abstract of the chip, pins on the bond pads
     - 32 kB
   * - ``argentite_chip.v``
     - Logical netlist, without supplies
     - 9.7 MB
   * - ``argentite_chip_power.v``
     - Netlist with supply connections and every physical cell
     - 18 MB
   * - ``argentite_chip_<corner>.spef``
     - Extracted parasitics, one file per corner
     - 48 MB each
   * - ``argentite_chip_<corner>.lib``
     - Timing model of the chip, one file per corner
     - 128 kB each
   * - ``func_<corner>.sdc``, ``shift_<corner>.sdc``,
       ``bist_<corner>.sdc``
     - Constraints by mode for each corner, resolved on the layout
     - under 6 kB each
   * - ``pinout.rst``
     - Pad list and pinout, in package pin order
     - 13 kB
   * - ``pinout_check.txt``
     - Pads and pins of the layout against release 1.3's pinout
     - 1 kB
   * - ``scan_chains.txt``
     - Order of every flop on the six scan chains
     - 390 kB
   * - ``spare_cells.txt``
     - Every spare cell with its cell, place, orientation and group
     - 52 kB
   * - ``revision_ties.txt``
     - The 16 tie pairs of ``REVISION`` and the value they give
     - 4 kB
   * - ``timing.txt``
     - Slacks of the handed-off files by mode and corner
     - 3 kB
   * - ``MANIFEST``
     - SHA-256 of every file above
     -

The timing sessions keep their logs and results in ``work/`` beside the
views, with the comparison against sign-off in ``work/signoff.txt``.

How each view is made
---------------------

The steps are in ``flow/handoff.tcl`` and ``flow/handoff.mk``, with the
scripts named below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - View
     - Made by
     - From
     - Corners
   * - GDS
     - copied; ``scripts/gds_layers.py`` counts the seal ring, the fill
       shapes on each layer and the placed cells against the DEF
     - the GDS of ``make gds``
     - none
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers``
     - final database
     - none
   * - Netlists
     - ``write_verilog``, with ``-include_pwr_gnd`` for the power netlist
     - final database
     - none
   * - SPEF
     - ``extract_parasitics`` with the kit's rules, ``adjust_rc`` on
       capacitance only, ``write_spef``
     - final DEF, in OpenROAD
     - one session each
   * - SDC
     - each mode's file from ``constraints/`` with ``at_mean_arrival``
       resolved and ``set_propagated_clock`` added
     - final DEF with the corner's SPEF
     - one session each
   * - Liberty
     - ``read_sdc`` of the corner's ``func`` SDC without
       ``set_driving_cell``, ``read_spef``, ``write_timing_model``
     - final database
     - one session each
   * - Pinout
     - ``scripts/pinout.py``, then ``scripts/pinout_compare.py``
     - final DEF
     - none
   * - Chain order
     - ``scripts/scan_order.py``
     - logical netlist
     - none
   * - Spares and ties
     - ``scripts/spare_list.py``, ``scripts/revision_ties.py``
     - final DEF
     - none
   * - Timing summary
     - ``scripts/handoff_try.tcl`` sessions, ``scripts/handoff_timing.py``
     - handed-off files
     - one session each

On release 1.3's final layout these steps give the GDS, LEF, netlists,
SPEF (without the date line), Liberty and SDC files of release 1.3's
recorded hand-off byte for byte.

Corners and parasitics
----------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - Memories
     - Capacitance
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - nominal x 1.12
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - nominal x 0.88

The kit has one extraction rules file, and it is nominal. The slow and fast
SPEF therefore scale every extracted capacitance, to ground and coupling
alike, by 1.12 and 0.88, and leave the resistance as extracted, as
sign-off does with the same rules. The cell views are the flow platform's
standard-cell Liberty, which sign-off reads, with the kit's pad and memory
Liberty.

Constraints
-----------

``constraints/func.sdc`` calls sign-off's helper ``at_mean_arrival``, which
refers the input delay of ``rst_n``, ``tx_mute`` and ``pa_fault`` to the
register clock pin nearest the mean arrival of ``clk_core``. The hand-off
evaluates it once per corner, in a session that loads that corner alone
with its SPEF, as sign-off does, and writes the pin in place of the call.
Each mode is therefore written once per corner and none needs the helper.
Time each corner with its own files. Every handed-off SDC sets
``set_propagated_clock [all_clocks]``, since the clock trees are built, and
``bist_<corner>.sdc`` reads ``func_<corner>.sdc`` from its own folder, so
keep them together.

Timing model and timing summary
-------------------------------

The model is the whole chip with its pads as one cell, for board-level and
top-level timing of the functional mode. Each corner's model is written in
a session that loads that corner alone. With several corners loaded, the
model takes the slow corner's delays at every corner, and the fast model
then hides hold misses at the top level. The SDC it is written from is the
corner's ``func`` SDC without ``set_driving_cell``, because the model would
count the board's driver into every arc from the clock port.

``timing.txt`` holds four timing sessions per corner, each in a fresh timer
reading only handed-off files: the netlist with the corner's SPEF and each
mode's SDC, and the model alone in a shell netlist against the port
constraints of ``func``. It lists the worst setup and hold slack of each
mode at each corner and the worst slack of each port group for netlist and
model. It also checks each model against the netlist at every corner: by
the median difference over the ports that both time, each model must come
nearest the netlist of its own corner, and the summary fails otherwise. A
model written with another corner's delays comes nearest that corner.

The model leaves out every path exception with ``-to`` or ``-through``
(the bound and hold waiver of ``irq`` and the bounds of the three clock
crossings), and the model step lists each dropped line in its log. Two
port groups cannot be judged from the model:

RF DAC
  The data arcs and the ``rfdac_clk`` arc run from ``clk_core`` as separate
  arcs, so a timer can no longer remove the pessimism of the clock path
  they share inside the chip. In the mainline run the model was therefore
  pessimistic by 75 ps at the fast corner and 186 ps at the slow corner,
  and it showed a setup miss at slow and a hold miss at fast that the chip
  does not have.
  Judge the RF DAC window from the netlist and SPEF, or from sign-off.

Envelope DAC
  ``envdac_clk`` is generated on an inner pin after the divider, and the
  model keeps no arc through the divider. Time the envelope DAC bank from
  the netlist and SPEF.

Comparison with sign-off
------------------------

``make handoff-signoff``, the last step of ``make handoff``, holds the
netlist sessions to sign-off's figures of the same layout: every worst
slack of each mode and corner, the slack of every path from an input that
sign-off lists, endpoint by endpoint, and the slack at every output that
sign-off reports, within 5 ps. Sign-off lists only some of an input's
paths, so an input's worst path in the session can end where sign-off
gives no figure; the paths that end on bond pads, which the netlist
leaves out, are not compared. It also lists the model's port groups against
sign-off's, within 25 ps where they are comparable. It fails when
``SIGNOFF_REPORTS`` has no report, or when that report judged another final
DEF than ``HANDOFF_FROM`` holds. On release 1.3's final layout and its
sign-off run, every worst slack agreed within 0.1 ps and all 94 port
slacks of ``func`` within 0.05 ps at every corner. On release 2.0's
final layout and its sign-off run ``signoff-10``, every worst slack and
all 294 input paths and output slacks agreed within 5 ps at every corner
(run ``release-2.0``), on release 2.1's and ``signoff-11`` all 293 (run
``release-2.1``), and on release 2.2's and ``signoff-12`` all 292.

Pads and pinout
---------------

``pinout.rst`` lists all 80 pads in package pin order with their cells,
signals, drive, supply domain and bond pad centres, written from the final
DEF. :doc:`pinout` is the same table for release 1.3.

Releases 2.0 and 2.1 must keep release 1.3's pinout, and ``pinout_check.txt``
records the comparison of the final DEF with release 1.3's table
(``release-1/doc/pinout.rst``). It fails on any difference in these:

- each pin's side, order, pad instance, pad cell, signal, direction,
  drive, domain and bond pad centre;
- each pad cell, which must face out on its side, touch its bond pad and
  be centred on it along the side;
- each top-level pin, which must have one 70 um square port centred on
  every bond pad of its signal and no other port, with the direction and
  use of its pad.

The table does not record a pad's orientation, so a pad mirrored in place
(``S`` for ``FS`` on the north side) still passes. Set
``PINOUT_REFERENCE_DEF`` to release 1.3's final DEF to compare the die
area, every pad, bond pad and corner cell, and every pin statement exactly
as well. The mainline's final layout passed both comparisons.

Scan and BIST
-------------

``scan_chains.txt`` lists every flop of the six chains of the handed-off
netlist in shift order, with the flops that are on no chain. :doc:`test`
describes scan and memory BIST for a test engineer.

The chain walk is the one of the project's scan check
(``tests/scan/chains.py``), which follows at most seven buffers and
inverters from one flop to the next. On the mainline's final layout,
eight of them lie between ``u_core.u_feedback_demod.u_cic.comb_valid`` and
the next flop's scan input on chain 4, after repair added buffers there
in the clock tree stage, so the walk stops ("chain 4 breaks after 288
flops") and the list is not written. The chain itself is whole: with the
limit raised to 16 levels, the walk finds all six chains and 6,722 flops.

GDS
---

The GDS is the one that ``make gds`` writes: the cells, pads, bond pads
and macros streamed from the final DEF, the kit's seal ring, and fill.
``make handoff`` fails when the seal ring or a fill layer is missing, or
when the cells placed in the GDS differ from the final DEF's components.
The GDS of the mainline run held the seal ring, all 168,542 components of
the DEF, and fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
TopMetal2.

Spare cells and revision ties
-----------------------------

From release 2.0 the chip carries what a later change needs to be made
in metal alone, as release 1.2 did, but the placement stage places it, so
no ECO is involved. ``spare_cells.txt`` lists every spare instance with
its cell, place, orientation and group. None is used in release 2.2. The list fails
when the layout has no spare cells, when a name is not
``spare_<group>_<kind>``, when a cell is not its kind's cell, or when a
group does not hold each kind once.

A group holds 15 cells, with every input on the group's own tie cells and
every output open:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Inputs tied to
   * - ``nand2``, ``nor2``, ``inv0``, ``inv1``, ``and2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1`` (two),
       ``sg13g2_and2_1``
     - ``tielo0``
   * - ``or2``, ``mux2``, ``xor2``, ``buf``
     - ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_buf_1``
     - ``tielo1``
   * - ``aoi21``, ``flop``
     - ``sg13g2_a21oi_1``, ``sg13g2_sdfrbpq_1``
     - ``tielo2``, and ``tiehi`` for the flop's ``RESET_B``

The group is ``c<column>_r<row>`` on the grid or ``e<number>`` for a group
added where a logic cell was still out of reach. Release 2.2's layout has
64 groups, 960 cells.

Each bit of ``REVISION`` has its own pair of tie cells,
``u_core.u_reg_file.u_revision_ties.g_bit[N].u_hi`` and ``.u_lo``. The bit's
net runs from one of them to the reading gates in
``u_core.u_reg_file.u_revision_read``, and a metal change moves it to the
other. ``revision_ties.txt`` lists each bit with its value, the places of
both ties, the bit's net, the unused tie's net and the layers of the bit's
net. The list fails unless all of these hold:

- all 16 pairs are present, each tie its own cell and placed;
- both ties of a bit stand side by side in one row, at most 2 um apart;
- exactly one tie of each bit drives a net that reaches a reading gate;
- the unused tie's output is open or on a net with no other pin, and no
  metal of the bit's net touches that output pin;
- the 16 bits give ``HANDOFF_REVISION``.

The placement stage places the 32 ties side by side and keeps them from
repair (``flow/spares.tcl``), since repair once removed nine low ties and
detailed placement moved three pairs apart. Release 2.2's list reads
0x0500.

Release 1.3's metal-only change (``release-1/eco/release-1.3/``) shows how
spare cells are wired and a revision bit is flipped. From release 2.0 the
router draws each bit's net like any other, with no Metal3 jumper or stub,
so a change moves the bit's tie pin to the other tie and routes the net
again. That has not been tried on releases 2.0 or 2.1.

Bad cases
---------

``make test-handoff`` runs each check of the hand-off on a damaged copy of
its input. Every case in ``tests/cases/handoff/`` states the message that
the check must fail with, and a case passes only when the check fails with
that message. The sign-off case needs sign-off's reports of the same
layout and fails without them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Cases
   * - ``test-handoff-ties``
     - both ties of bit 0 on its net, bit 9 without its low tie, bit 5
       without a reading gate, bit 11's net over its unused tie's pin,
       bit 8 moved to its other tie, the ties of bit 6 a row apart
   * - ``test-handoff-pinout``
     - a supply pad moved 5 um, two RF DAC pads swapped, the ``spi_miso``
       pin moved off its bond pad, ``tx_mute`` on an output pad, ``irq``'s
       pad turned to the core, a pad cell moved off its bond pad, and,
       with ``PINOUT_REFERENCE_DEF`` only, ``irq``'s pad mirrored in place
   * - ``test-handoff-gds``
     - the GDS against another layout's components
   * - ``test-handoff-timing``
     - the fast model replaced by the slow one
   * - ``test-handoff-signoff``
     - one RF DAC port's setup slack 10 ps off sign-off's

What the views leave out
------------------------

Abstract
  Metal1 to Metal4, TopMetal1 and TopMetal2 are blocked over the whole
  die, and Metal5 between 70 um and 2,547 um on both axes. That also covers
  the signal pins on Metal5, so a tool that checks pin access must accept
  pins inside an obstruction.

Netlists
  The logical netlist leaves out the core fillers, the pad fillers, the
  corner cells and the bond pads, none of which has a function or a timing
  view, and it has no supply ports. Use the power netlist for LVS. The bond
  pad cell ``bondpad_70x70`` has a LEF view only, so a simulation of the
  power netlist needs an empty module for it
  (``tests/scan/physical_cells.v``).

Parasitics
  The 60 nets between the bond pads and the pad cells have no wire,
  because each bond pad lies on its pad cell's pin, so a timer reports
  them as unannotated, as sign-off's does. Supply nets are not extracted.
  The ``*DATE`` line changes with every run, so the SPEF checksums in
  ``MANIFEST`` change while their values stay the same.

Timing model
  Functional mode only, with the limits above at the RF and envelope DAC
  banks. Scan shift and BIST are timed from their SDC with the netlist.
