Hand-off views
==============

Argentite-EXC is handed over as one flat chip of 2,617 by 2,617 um with its
80 pads and seal ring. ``make handoff`` writes every view from the final
layout: the GDS, an abstract LEF, the logical and power netlists, SPEF and
a Liberty timing model for each corner, the SDC of each mode, the pinout
and the scan chain order, with a manifest of checksums. The views are build
outputs and are never committed. The figures below are from the views of
the final layout of run ``signoff-3`` (clean checkout of ``6cdd85b``,
final DEF with SHA-256 beginning ``b4e504d2``), the layout that sign-off
judged in that run.

Making the views
----------------

Run the layout to its final stage and stream its GDS with ``make gds``
first. The hand-off reads the final DEF, database and GDS by path and
never starts a layout stage, so you can point it at a frozen copy of a
layout. ``BUILD`` names the layout's build folder and ``HANDOFF`` the
output folder::

    make gds
    make handoff BUILD=build/flow HANDOFF=build/handoff
    cd build/handoff && sha256sum -c MANIFEST

``make handoff`` runs one session for the abstract and netlists, three
extractions, one for the constraints, three timing models and, at each
corner, four timing sessions on the handed-off files. With two jobs of one
thread (``make -j2 THREADS=1``) it took 7.5 minutes. It also compares
its slacks with those of the last whole sign-off, in
``build/signoff/argentite`` (``SIGNOFF_REPORTS``), so run it after a whole
sign-off of the same layout. The comparison fails when that sign-off
judged another final DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - File
     - Contents
     - Size
   * - ``argentite_chip.gds``
     - Layout with seal ring and fill, as ``make gds`` wrote it
     - 134 MB
   * - ``gds_layers.txt``
     - Seal ring, fill shapes per layer and placed cells found in the GDS
     - 1 kB
   * - ``argentite_chip.lef``
     - Abstract of the chip, pins on the bond pads
     - 32 kB
   * - ``argentite_chip.v``
     - Logical netlist, without supplies
     - 9.8 MB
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
     - Constraints by mode, resolved on the layout
     - under 6 kB
   * - ``pinout.rst``
     - Pad list and pinout, as in :doc:`pinout`
     - 13 kB
   * - ``scan_chains.txt``
     - Order of every flop on the six scan chains
     - 385 kB
   * - ``timing.txt``
     - Slacks of the handed-off files against sign-off's
     - 6 kB
   * - ``MANIFEST``
     - SHA-256 of every file above
     -

Timing sessions keep their logs and reports in ``work/`` beside the views.

How each view is made
---------------------

The scripts are ``flow/handoff.tcl``, ``flow/handoff.mk`` and the helpers in
``scripts/`` named below.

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
     - final DEF with all three SPEF
     - all three at once
   * - Liberty
     - ``read_sdc`` of ``func.sdc`` without ``set_driving_cell``,
       ``read_spef``, ``write_timing_model``
     - final database
     - one session each
   * - Pinout
     - ``scripts/pinout.py``, which fails when the layout no longer
       matches ``doc/pinout.rst``
     - final DEF
     - none
   * - Chain order
     - ``scripts/scan_order.py``
     - logical netlist
     - none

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

The kit has one extraction rules file, and it is nominal: there are no max
or min rules. The slow and fast SPEF therefore scale every extracted
capacitance, to ground and coupling alike, by 1.12 and 0.88, and leave the
resistance as extracted. These are the factors that sign-off applies to the
same rules, so the handed-off typical SPEF is identical to sign-off's
except for its date line, and the slow and fast ones hold sign-off's values
multiplied out. The cell views are the flow platform's standard-cell
Liberty, which sign-off reads, with the kit's pad and memory Liberty.

Slack against sign-off
----------------------

Each corner's handed-off netlist, SPEF and SDC were read into a fresh
OpenSTA session, as a new user would read them, and each mode was timed.
``scripts/handoff_compare.py`` holds the results to sign-off's figures of
``signoff-3`` and to its slack at every port that it reports, within 5 ps,
and fails otherwise. It fails, as it must, on the case in
``tests/cases/handoff/`` (``make test-handoff-compare``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
   * - slow
     - ``func``, ``bist``
     - 0.0316
     - 0.0316
     - 0.2020
     - 0.2020
   * - slow
     - ``shift``
     - 1.6946
     - 1.6946
     - 0.2020
     - 0.2020
   * - typical
     - ``func``, ``bist``
     - 1.2375
     - 1.2375
     - 0.0984
     - 0.0984
   * - typical
     - ``shift``
     - 4.9326
     - 4.9326
     - 0.0984
     - 0.0984
   * - fast
     - ``func``, ``bist``
     - 1.8610
     - 1.8610
     - 0.0256
     - 0.0256
   * - fast
     - ``shift``
     - 6.5374
     - 6.5374
     - 0.0257
     - 0.0257

Slacks are in ns, and every worst slack agrees within 0.1 ps. Of the 94
port slacks of ``func``, 93 agree at every corner. The setup slack at
``tx_mute`` does not: sign-off reads 4.752, 6.604 and 7.656 ns at slow,
typical and fast, the handed-off files 6.436, 7.744 and 8.498 ns, so the
comparison fails and ``make handoff`` stops before it writes the manifest.
``tx_mute`` is one of the three inputs timed from the register clock pin
nearest the mean arrival of ``clk_core`` (see Constraints). Sign-off picks
that pin at each corner on its own, and on this layout it picked a collar
register of ``u_table0`` at slow and a converter register at fast, while
the hand-off picked one pin with all three corners loaded. The handed-off
figure is therefore the more optimistic one for ``tx_mute``; use
sign-off's until the hand-off writes one ``func.sdc`` per corner. Why
``rst_n`` and ``pa_fault``, timed from the same pin, agree was not found
out. There are no hold misses.

The first session of this comparison read the kit's own standard-cell
Liberty and missed sign-off's figures at the slow corner by 6.6 ps in setup
(0.0296 ns) and 18.7 ps in hold (0.2074 ns), with the same paths. The same
session with sign-off's own SPEF gave the same figures, so the parasitics
were not the cause. The kit's file is a later revision (0.1.4) of the
flow platform's (0.1.3), which sign-off reads, and its cells' capacitances
and delays differ slightly. The hand-off now reads the platform's file.
The layout flow reads the kit's revision, so its own reports can differ
from sign-off's by as much.

Constraints
-----------

``func.sdc`` sources sign-off's helper by an absolute path for
``at_mean_arrival``, which refers the input delay of ``rst_n``, ``tx_mute``
and ``pa_fault`` to the register clock pin nearest the mean arrival of
``clk_core``. The hand-off evaluates it once on the final layout with all
three corners loaded, as the helper intends, and writes the result in its
place, so the handed-off SDC needs no helper. For the layout of
``signoff-3`` it is::

    set_input_delay -clock clk_core -reference_pin \
      [get_pins {u_core.u_feedback_demod.u_polar.g_pair[1].y_q[19]$_DFF_P_/CLK}] 0.0 $async_inputs

Sign-off evaluates the helper at one corner at a time and picks a pin per
corner, so the one pin of the hand-off cannot match every corner. On this
layout that moves the slack at ``tx_mute`` (see Slack against sign-off);
the three inputs keep more than 4.7 ns of their 10 ns bound either way. The handed-off ``func.sdc`` and
``shift.sdc`` also set ``set_propagated_clock [all_clocks]``, since the
clock trees are built. ``bist.sdc`` reads ``func.sdc`` from its own folder,
so keep the two together.

Timing model
------------

The model is the whole chip with its pads as one cell, for board-level and
top-level timing of the functional mode. Each corner's model is written in a
session of its own that loads that corner alone. The SDC it is written from
is ``func.sdc`` without its ``set_driving_cell`` line, because the model
would count the board's driver into every arc from the clock port, and its
own tables take the input slew instead. Those sessions' slacks, without
the driving cells, are within 0.3 ps of sign-off's.

The model leaves out every path exception with ``-to`` or ``-through``,
fourteen lines of ``func.sdc``. Two are the bound and the hold waiver of
``irq`` (``set_max_delay 10.0 -to [get_ports irq]`` and ``set_false_path
-hold -to [get_ports irq]``), so ``irq`` becomes an ordinary
clock-to-output arc, which no output delay constrains. The other twelve are
the ``set_max_delay 10.0 -ignore_clock_latency`` bound and the
``set_false_path -hold`` of each direction of the three crossings
(``bb_clk``, ``adc_dclk`` and ``spi_sclk`` with ``clk_core``). Those paths
stay inside the chip, so no port arc changes. The model step lists each
dropped line in its log (``work/model-<corner>.log``).

The model's arcs are written without the 5% derate. To check them,
``scripts/handoff_try.tcl`` puts the model alone in a shell netlist and
times it with the port constraints and derates of ``func.sdc``, as a top
level would. The worst slack of each port group against sign-off's for the
same corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 12 12 12 12

   * - Ports
     - Check
     - Slow, sign-off
     - Slow, model
     - Typical, sign-off
     - Typical, model
     - Fast, sign-off
     - Fast, model
   * - RF DAC
     - setup
     - 0.0362
     - -0.1522
     - 1.2421
     - 1.1222
     - 1.8651
     - 1.7860
   * -
     - hold
     - 1.4283
     - 1.2384
     - 0.5601
     - 0.4438
     - 0.0547
     - -0.0243
   * - ADC
     - setup
     - 2.4905
     - 2.4895
     - 5.5988
     - 5.5931
     - 7.3092
     - 7.3097
   * -
     - hold
     - 5.2971
     - 5.3007
     - 3.3042
     - 3.3070
     - 2.2462
     - 2.2474
   * - Link
     - setup
     - 9.2571
     - 9.2566
     - 14.9866
     - 14.9805
     - 18.1472
     - 18.1472
   * -
     - hold
     - 5.6069
     - 5.6049
     - 3.4763
     - 3.4765
     - 2.3414
     - 2.3409
   * - SPI
     - setup
     - 40.7422
     - 40.7411
     - 44.1740
     - 44.1680
     - 46.0531
     - 46.0534
   * -
     - hold
     - 0.7556
     - 0.7676
     - 0.4473
     - 0.4583
     - 0.2730
     - 0.2759
   * - Envelope DAC
     - setup
     - 44.6316
     - none
     - 45.8004
     - none
     - 46.4214
     - none
   * -
     - hold
     - 1.3501
     - none
     - 0.5767
     - none
     - 0.1993
     - none

The table holds the figures of the first hand-off run, on layout
``final-1``. On the layout of ``signoff-3`` the ADC, link and SPI arcs again
agree with sign-off within 12 ps, and the RF DAC arcs differ by 74 to
182 ps. Two groups do not agree:

RF DAC
  The model is pessimistic by 74 to 182 ps and shows a hold miss of 15 ps
  at the fast corner that the chip does not have (``final-1``: 79 to 190
  ps and 24 ps). The data arcs and the
  ``rfdac_clk`` arc run from ``clk_core`` as separate arcs, so a timer can
  no longer remove the pessimism of the clock path that they share inside
  the chip. Sign-off credits 262, 165 and 109 ps of clock reconvergence
  pessimism on these paths at the slow, typical and fast corners, and the
  differences follow it. Judge the RF DAC window from the netlist and SPEF,
  or from sign-off, and not from the model.

Envelope DAC
  The model has no arc to ``envdac_clk``. That clock is generated on an
  inner pin (the envelope clock after its divider), and the model keeps no
  arc through the divider, so the envelope DAC data cannot be timed against
  it from the model. Time the envelope DAC bank from the netlist and SPEF.

The supply voltages in the model are the core library's, including that of
``IOVDD``, and the model has no power data.

Pads and pinout
---------------

:doc:`pinout` lists all 80 pads in package pin order with their cells,
signals, drive, supply domain and bond pad centres. ``scripts/pinout.py``
writes it from the final DEF (``make pinout-doc``), and ``make handoff``
writes it again and fails when a pad has moved or changed places against
the committed table. It fails, as it must, on a moved and on a swapped pad
(``make test-pinout``, cases in ``tests/cases/pinout/``). The abstract has
64 pins, all 70 by 70 um at the bond pads: one for each of the 60 signal
pads, on Metal5, and one each for ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS`` on TopMetal2 with a port at each of their five pads.

Scan and BIST
-------------

``scan_chains.txt`` lists every flop of the six chains of the handed-off
netlist in shift order, with the flops that are on no chain. :doc:`test`
describes scan and memory BIST for a test engineer.

GDS
---

The GDS is the one that ``make gds`` writes: the cells, pads, bond pads and
macros streamed from the final DEF, the kit's seal ring, and fill.
``gds_layers.txt`` records what the hand-off found in it, and ``make
handoff`` fails when the seal ring or a fill layer is missing, or when the
cells placed in the GDS differ from the final DEF's components. The cell
count fails, as it must, against the components of another layout
(``make test-handoff-gds``, case in ``tests/cases/handoff/``). The GDS of
the layout of ``signoff-3`` holds the seal ring, all 168,681 components of
the DEF, and fill on every layer: Activ and GatPoly (35,276 squares each),
Metal1 to Metal5 (0.99 to 2.0 million squares each), TopMetal1 and
TopMetal2.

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
  banks. Scan shift is timed from ``shift.sdc`` with the netlist.
