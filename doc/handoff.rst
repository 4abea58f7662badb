Hand-off views
==============

Argentite-EXC is handed over as one flat chip of 2617 by 2617 µm with its
80 pads, seal ring and metal fill. The views describe the final routed
layout in ``build/flow/final/``, and ``make handoff`` writes them to
``build/handoff/``. They are build outputs and are never committed.

Making the views
----------------

Run the layout through its final stage and stream its GDS first. The
hand-off reads the final DEF, database and GDS by path and never starts a
layout stage. It stops when one of them is missing, or when the GDS is
older than the final DEF, because such a GDS was streamed from an earlier
layout. It runs again only when the content of those three files, the
constraints or the hand-off scripts change.

::

    make handoff
    cd build/handoff && sha256sum -c MANIFEST

The target runs seven sessions: one for the abstract and the netlists,
three extractions and three timing models. On the final layout of
21 December 2026 (final DEF with SHA-256 beginning ``6f0dcc3f``), with the
scripts of commit 94dc2d6, it took 1 min 52 s with three threads, and 56 s
as ``make -j3 handoff THREADS=1``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``argentite_chip.gds``
     - Layout with seal ring and metal fill
     - 134 MB
   * - ``argentite_chip.lef``
     - Abstract of the chip, pins on the bond pads
     - 18 kB
   * - ``argentite_chip.v``
     - Logical netlist, without supplies
     - 9.7 MB
   * - ``argentite_chip_power.v``
     - Netlist with supply connections and every physical cell
     - 35 MB
   * - ``argentite_chip_<corner>.spef``
     - Extracted parasitics, one file per corner
     - 55 MB each
   * - ``argentite_chip_<corner>.lib``
     - Timing model of the chip, one file per corner
     - 129 kB each
   * - ``func.sdc``, ``shift.sdc``, ``bist.sdc``
     - Constraints by mode, copied from ``constraints/``
     - under 5 kB
   * - ``MANIFEST``
     - The SHA-256 of every file above
     -

The sizes are those of the run named above.

How each view is made
---------------------

Every view comes from the ``final`` stage, after setup repair and filler
placement. The scripts are ``flow/handoff.tcl`` and ``flow/handoff.mk``.

.. list-table::
   :header-rows: 1

   * - View
     - Command
     - Read from
     - Corner
   * - GDS
     - copied unchanged
     - final GDS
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
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``,
       then ``adjust_rc``, then ``write_spef``
     - final DEF, in OpenROAD
     - each corner in a session of its own
   * - Liberty
     - ``read_spef`` of that corner's SPEF, ``read_sdc``,
       ``set_propagated_clock``, then ``write_timing_model``
     - final database
     - each corner alone, with that corner's libraries only
   * - SDC
     - copied unchanged
     - ``constraints/``
     - all corners

The SPEF is extracted in plain OpenROAD because the layout tool has no
``adjust_rc``. OpenROAD cannot read the layout tool's database, so it reads
the final DEF, which the final stage writes together with the database.
The typical SPEF uses the same rules file as the sign-off extraction.

Corners
~~~~~~~

The platform's rules file holds one nominal model. The slow and fast
corners scale its result by the median ratio of the kit's own max and min
OpenRCX decks to its nominal deck, taken over every entry of those decks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - Memories
     - Resistance
     - Coupling
     - Ground
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - ``slow_1p08V_125C``
     - 1.17
     - 1.10
     - 1.15
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - ``typ_1p20V_25C``
     - 1.00
     - 1.00
     - 1.00
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_3p6V_m40C``
     - ``fast_1p32V_m55C``
     - 0.83
     - 0.90
     - 0.85

Each timing model session also reports the chip's worst slack in the
functional mode. These are the figures of the run named above.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``slow_1p08V_125C``
     - 0.19
     - -0.09
   * - ``typ_1p20V_25C``
     - 1.34
     - -0.07
   * - ``fast_1p32V_m40C``
     - 1.93
     - -0.08

The hold misses belong to the layout, which is not signed off. The views
show it as it is.

Pads and pinout
---------------

The pad ring, the package pins and the instance names are given in
:doc:`units/pads`, and the function of every pin in :doc:`interface`. The
abstract has 64 pins, all 70 by 70 µm on TopMetal2 at the bond pads: one
for each of the 60 signal pads, and one each for ``VDD``, ``VSS``,
``IOVDD`` and ``IOVSS`` with a port at each of their five pads. The scan
chains are described in :doc:`interface` and the memory BIST in
:doc:`units/bist`.

Constraints
-----------

``func.sdc`` holds the operating constraints. ``bist.sdc`` reads
``func.sdc`` from its own folder, so keep the two files together.
``shift.sdc`` gives the tester's timing in scan shift at 25 MHz.

``func.sdc`` also sources ``/opt/signoff/sdc.tcl``, the sign-off command's
helper, for ``at_mean_arrival``. That procedure refers the input delay of
``rst_n``, ``tx_mute`` and ``pa_fault`` to the register clock pin nearest
the mean clock arrival. Where you do not have the helper, replace
``{*}[at_mean_arrival clk_core]`` by ``-clock clk_core``, which is what the
procedure returns before the clock tree is built.

What the views leave out
------------------------

Timing model
  The model is the whole chip with its pads as one cell, so it serves for
  board-level timing only. It covers the functional mode. BIST mode has
  the same constraints, and scan shift is timed from ``shift.sdc`` with
  the netlist. The board's driving cell is left out of the constraints
  before the model is written, because the model would count it into
  every arc from the clock port. The model's tables take the input slew
  instead. Path exceptions with ``-through`` or ``-to`` are dropped. Here
  that affects the bound and hold waiver of ``irq`` and the bounds between
  clocks at the crossings, so those port paths are modelled as ordinary
  clocked paths and can be tighter than the constraints. The supply
  voltages in the model are the core library's, including that of
  ``IOVDD``, and the model has no power data.

Parasitics
  The 60 nets between the bond pads and the pad cells have no wires,
  because each bond pad lies on its pad cell's pin, so a timer reports
  them as unannotated. Supply nets are not extracted. The slow and fast
  corners are the nominal extraction scaled by the factors above, not an
  extraction with the kit's max and min models. The ``*DATE`` line changes
  with every run, so the SPEF hashes in ``MANIFEST`` change while their
  values stay the same.

Abstract
  Every layer from Metal1 to TopMetal1 is blocked over the whole die, and
  TopMetal2 between 70 µm and 2547 µm on both axes. That obstruction also
  covers the bond pads, which lie between 70 µm and 140 µm from the die
  edge, so a tool that checks pin access must accept pins inside an
  obstruction.

Netlists
  The logical netlist leaves out the core fillers, the pad fillers, the
  corner cells and the bond pads, none of which has a function or a timing
  view, and it has no supply ports. Use the power netlist for LVS. The bond
  pad cell ``bondpad_70x70`` has a LEF view only, so a simulation of the
  power netlist needs an empty module for it.

GDS
  The fill covers the metal layers only. Active and gate poly fill were
  not added.
