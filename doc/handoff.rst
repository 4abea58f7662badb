Hand-off views
==============

Argentite-EXC is handed over as one flat chip of 2,617 by 2,617 um with its
80 pads and seal ring. ``make handoff`` writes every view from the final
layout: the GDS, an abstract LEF, the logical and power netlists, SPEF and
a Liberty timing model for each corner, the SDC of each mode at each
corner, the pinout, the scan chain order, the free and used spare cells,
the revision ties and, for a metal-only release, the mask layers that
changed, with a manifest of checksums. The views are build outputs and
are never committed. The figures below are from the views that ``make
handoff`` wrote in release 1.3 (``runs/release-1.3.rst``): a clean
checkout of ``658e238`` with an empty build folder, after ``make signoff``
(run ``signoff-7``) and the release run (``release-1.3``) had passed on
the same build. Its final DEF (SHA-256 beginning ``11e32228``) is the one
that sign-off judged in those runs and the one that
``release-1/eco/release-1.3/record.sha256`` records.

Making the views
----------------

Release 1.3 is built and handed off from the release line in
``release-1/`` (``release-1/README.rst``), so the scripts, targets and
build paths in this guide are those inside that folder. Build release
1.3 and stream its GDS first (``make -C release-1 gds-1.3``, or ``make
signoff-1``, which also runs the sign-off that the views are held to).
The hand-off reads release 1.3's final DEF, database and GDS in
``release-1/build/release-1.3/flow`` and release 1.2's GDS by path and
never starts a layout stage. From the project's root, ``make
handoff-1.3`` writes the views and then compares each file with release
1.3's recorded hand-off (``release-1/eco/release-1.3/handoff.sha256``),
the GDS with the dates of its library and cells set to zero and the SPEF
without its ``*DATE`` line, since both carry the time they were written::

    make -C release-1 gds-1.3 gds-1.2
    make handoff-1.3
    cd release-1/build/handoff && sha256sum -c MANIFEST

``make handoff`` runs one session for the abstract and netlists and, at
each corner, an extraction, a constraints session, a timing model and four
timing sessions on the handed-off files. In release 1.1, with three jobs
of four threads (``make -j3 THREADS=4 handoff``), it took 2 minutes 21
seconds, and release 1.3's (``make -j3 handoff``) 7 minutes. It also compares
its slacks with those of the last whole sign-off, in
``build/signoff/argentite-1.3`` (``SIGNOFF_REPORTS``), so run it after a whole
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
     - 118 MB
   * - ``gds_layers.txt``
     - Seal ring, fill shapes per layer and placed cells found in the GDS
     - 1 kB
   * - ``argentite_chip.lef``
     - Abstract of the chip, pins on the bond pads
     - 32 kB
   * - ``argentite_chip.v``
     - Logical netlist, without supplies
     - 9.5 MB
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
     - Pad list and pinout, as in :doc:`pinout`
     - 13 kB
   * - ``scan_chains.txt``
     - Order of every flop on the six scan chains
     - 384 kB
   * - ``timing.txt``
     - Slacks of the handed-off files against sign-off's
     - 5 kB
   * - ``MANIFEST``
     - SHA-256 of every file above
     -

Timing sessions keep their logs and reports in ``work/`` beside the views.

How each view is made
---------------------

The scripts are ``release-1/flow/handoff.tcl``, ``release-1/flow/handoff.mk``
and the helpers in ``release-1/scripts/`` named below.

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
     - ``read_sdc`` of the corner's ``func`` SDC without ``set_driving_cell``,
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
the same layout and to its slack at every port that it reports, within
5 ps, and fails otherwise. It fails, as it must, on the case in
``tests/cases/handoff/`` (``make test-handoff-compare``).

The table gives release 1.3's hand-off (``make handoff`` after
``signoff-7`` and ``release-1.3``, ``runs/release-1.3.rst``); release
1.2's had the same figures to the tenth of a picosecond, and release
1.1's differed only in the shift mode's setup slack, by at most 0.3 ps.
Model figures elsewhere in this document are release 1.1's; release 1.3's
``timing.txt`` gives the same model differences (RF DAC -181/-182 ps at
slow, -114/-110 ps at typical).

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
     - 1.6943
     - 1.6943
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
     - 4.9325
     - 4.9325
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
     - 6.5373
     - 6.5373
     - 0.0257
     - 0.0257

Slacks are in ns. Every worst slack agrees within 0.1 ps, and all 94 port
slacks of ``func`` agree within 5 ps at every corner. There are no hold
misses.

An earlier hand-off of the same layout read ``tx_mute``'s setup slack
0.8 to 1.7 ns more optimistic than sign-off and stopped before the
manifest. There were two causes, and both are fixed:

- Its SDC resolved ``at_mean_arrival`` once with all three corners loaded
  and so gave one reference pin for all of them, where sign-off, which
  times one corner at a time, picks a pin per corner (see Constraints).
  The pins differ, but each lies near the mean arrival, so this moved
  the three asynchronous inputs by under 1 ps.
- The larger cause was in the hand-off's own timing session.
  ``find_timing_paths -from`` a port returns one path per path group, and
  the session took the first. ``tx_mute`` ends two kinds of path under
  its ``set_max_delay``: the synchronizer's first flop and an antenna
  diode's input, which has no arcs onward and so ends a path of its own,
  in another group. The first path returned was the diode's (6.436 ns at
  the slow corner), not the synchronizer's (4.752 ns, sign-off's figure).
  The session now takes the least slack over all returned paths.
  ``rst_n`` and ``pa_fault`` have no such diode, which is why they agreed.

Constraints
-----------

``constraints/func.sdc`` sources sign-off's helper by an absolute path for
``at_mean_arrival``, which refers the input delay of ``rst_n``,
``tx_mute`` and ``pa_fault`` to the register clock pin nearest the mean
arrival of ``clk_core``. The hand-off evaluates it on the final layout
once per corner, each in a session that loads that corner alone with its
SPEF, as sign-off does, and writes the result in its place. Each mode is
therefore written once per corner, ``<mode>_<corner>.sdc``, and none needs
the helper. The pins picked on the final layout, the same that sign-off
picked at each corner::

    slow_1p08V_125C  u_core.u_table0.u_collar.read_data[10]$_DFF_P_/CLK
    typ_1p20V_25C    u_core.u_rf_synth.slope[4]$_DFF_PN0_/CLK
    fast_1p32V_m40C  u_core.u_fwd_polar.gain_low[20]$_DFF_P_/CLK

as in::

    set_input_delay -clock clk_core -reference_pin \
      [get_pins {u_core.u_table0.u_collar.read_data[10]$_DFF_P_/CLK}] 0.0 $async_inputs

Time each corner with its own files. The ``shift`` files of the three
corners differ only in their header, since ``shift`` has no
``at_mean_arrival``. Every handed-off SDC also sets
``set_propagated_clock [all_clocks]``, since the clock trees are built.
``bist_<corner>.sdc`` reads ``func_<corner>.sdc`` from its own folder, so
keep them together.

Timing model
------------

The model is the whole chip with its pads as one cell, for board-level and
top-level timing of the functional mode. Each corner's model is written in a
session of its own that loads that corner alone, so that a fast model
cannot take the slow corner's delays. The SDC it is written from is the
corner's ``func`` SDC without its ``set_driving_cell`` line, because the
model would count the board's driver into every arc from the clock port,
and its own tables take the input slew instead. Those sessions' slacks,
without the driving cells, are within 0.3 ps of sign-off's.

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
times it with the port constraints and derates of the corner's ``func``
SDC, as a top level would. The worst slack of each port group against
sign-off's for the same corner, in ns, from ``timing.txt`` (lines of
``model``, the envelope DAC's left out, see below):

.. code-block:: text

   corner           ports   check  sign-off   model
   slow_1p08V_125C  RF DAC  setup    0.0316  -0.1493  differs by -181 ps
                            hold     1.4324   1.2500  differs by -182 ps
                    ADC     setup    5.9599   5.9602  agrees
                            hold     1.7062   1.7121  agrees
                    link    setup   16.3729  16.3729  agrees
                            hold     1.0371   1.0355  agrees
                    SPI     setup   42.7017  42.7029  agrees
                            hold     1.1852   1.2053  agrees
   typ_1p20V_25C    RF DAC  setup    1.2375   1.1240  differs by -114 ps
                            hold     0.5645   0.4546  differs by -110 ps
                    ADC     setup    7.7524   7.7470  agrees
                            hold     1.0450   1.0480  agrees
                    link    setup   19.4158  19.4105  agrees
                            hold     0.6123   0.6118  agrees
                    SPI     setup   45.3874  45.3896  agrees
                            hold     0.6947   0.7122  agrees
   fast_1p32V_m40C  RF DAC  setup    1.8610   1.7875  differs by -74 ps
                            hold     0.0588  -0.0147  differs by -74 ps
                    ADC     setup    8.7527   8.7528  agrees
                            hold     0.7008   0.7016  agrees
                    link    setup   21.0982  21.0987  agrees
                            hold     0.3950   0.3946  agrees
                    SPI     setup   46.7303  46.7301  agrees
                            hold     0.4111   0.4179  agrees

The ADC, link and SPI arcs agree with sign-off within 25 ps (the
comparison's bound for the model). Two groups do not agree:

RF DAC
  The model is pessimistic by 74 to 182 ps and shows a setup miss of
  149 ps at the slow corner and a hold miss of 15 ps at the fast corner
  that the chip does not have. The data arcs and the ``rfdac_clk`` arc
  run from ``clk_core`` as separate arcs, so a timer can no longer remove
  the pessimism of the clock path that they share inside the chip.
  Sign-off credits 254, 158 and 103 ps of clock reconvergence pessimism
  on the worst RF DAC paths at the slow, typical and fast corners
  (``timing/func/<corner>/setup.rpt`` and ``hold.rpt`` of ``signoff-5``).
  Part of that credit lies ahead of the chip: the board's driving cell
  on ``clk_core``, whose late and early delays differ by 79, 49 and
  30 ps in those reports. A timer of the model still shares that part
  between the two arcs, since both start at the model's ``clk_core``
  pin, and credits exactly 79.4, 48.5 and 30.0 ps
  (``scripts/model_crpr.tcl`` on the hand-off of release 1.1, run by hand
  at each corner). What it cannot credit is the clock path inside the
  chip, from the ``clk_core`` pad to ``u_rfdac_clock_trunk``: 175, 110 and
  73 ps. The model's own tables account for the rest, 0.2 to 7.4 ps
  (for the slow setup path, its data arrives 2.4 ps later and its
  ``rfdac_clk`` 3.4 ps earlier than in sign-off's report). Judge the RF DAC window from the netlist
  and SPEF, or from sign-off, and not from the model.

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
release 1.3 holds the seal ring, all 169,052 components of the DEF, and
fill on every layer: Activ and GatPoly (35,276 squares each, as in release
1.2), Metal1 to Metal5 (912,368 to 1,599,243 squares of 1 um each),
TopMetal1 and TopMetal2. ``masks.txt`` compares it with release 1.2's GDS
layer by layer (``make masks``, ``scripts/mask_compare.py``): Metal2 to
Metal5, their fill and Via1 to Via4 differ, and every base layer, Activ
and GatPoly fill included, is the same. The comparison fails, as it must,
on a copy of release 1.2's GDS with one Activ fill square moved by 1 um
(``make test-masks``).

The metal fill stands on a 1.45 um grid, so its squares are 0.45 um apart,
above the kit's filler space of 0.42 um (M1Fil.b to M5Fil.b). Sign-off run
``signoff-7`` judged this GDS file with the kit's main deck, its density
rules and its extra rules, and found no marker apart from the Pad.fR
markers where a bond pad meets its I/O cell, which it notes and does not
count. Release 1.0's GDS, with the metal fill on a 1.3 um grid, broke the
filler-space rule (``runs/drc-extra-1.rst``) and is replaced.

Spare cells and revision ties
-----------------------------

Release 1.2 was made by an ECO on release 1.1's routed layout, and it
carries what a later change needs to be made in metal alone. Release 1.3
used six of its spare cells and flipped bit 0 of ``REVISION``.
``spare_cells.txt`` lists every free spare instance with its cell, place,
orientation and group (1,089 in release 1.3), ``used_spares.txt`` lists
the six that release 1.3 used with their new function and the nets on
each pin, and ``revision_ties.txt`` lists the 16 tie pairs of
the ``REVISION`` register with the value that each bit reads, the places of
both ties, the stub layer, the jumper's box and the bit's net. Both are
written from the final DEF, and ``make handoff`` fails when the layout has
no spare cells, not exactly 16 tie pairs, or a bit whose net holds no tie or
both.

There are 73 spare groups of 15 cells, 1,095 cells in all. 32 groups stand
on a square grid of 280 um over the core, each at the free place nearest
its grid point, and 41 more were added where a logic cell was still farther
than 150 um from every group (in the channels beside the macros and along
the core's edge). Every logic cell then lies within 149.9 um of a group.
The RF DAC fence takes no spare cells. A group holds these cells, with all
inputs on its own tie cells (at most eight loads each, Liberty's fanout
limit) and all outputs open:

.. list-table::
   :header-rows: 1

   * - Name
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

An instance is named ``spare_<group>_<name>``, where the group is
``c<column>_r<row>`` on the grid or ``e<number>`` for the added ones. The
spare flop's ``CLK``, ``D``, ``SCE`` and ``SCD`` are held low and its
``RESET_B`` high, so it is on no scan chain and no clock tree, and
:doc:`test` lists it with the flops on no chain.

Each bit of ``REVISION`` has its own pair of tie cells,
``u_core.u_reg_file.u_revision_ties.g_bit[N].u_hi`` and ``.u_lo``, side by
side in one row. The 16 pairs stand in two columns in the register file's
rows at 1,168 to 1,196 um by 1,404 to 1,442 um, away from the
density-capped corner beside the read multiplexer. Each tie's output comes
up to Metal3 on the track nearest the row's middle, and the bit's net,
which the revision gates read, reaches Metal3 on the same track between
the two. A Metal3 jumper joins the bit's landing to the chosen tie: the high tie for
bit 9 and, from release 1.3, bit 0, the low tie for the others. The
other tie keeps a short Metal3 stub of its own, for the layer's minimum
area, with nothing else on its net.

Making a metal-only change
--------------------------

A later fix is made on the released layout without touching the base
layers. Release 1.3 was made this way (``release-1/eco/release-1.3/eco_metal.tcl``),
and the steps below are the ones it showed to work.

1. Flip a revision bit on Metal3. Split the present tie's pin off the
   bit's net onto a net of its own, and give the high tie's, the landing's
   and the low tie's Metal3 stubs back to their nets as pins. Destroy the
   wires of the bit's net and of the other tie's net, route them, then draw
   the jumper on Metal3 from the landing to the chosen tie's stub, join that
   tie's net to the bit's, and give the freed stub a Metal3 wire of 0.8 um
   for minimum area. Routing the three nets again, rather than editing the
   old jumper in place, keeps the router's view of the wires whole. The
   metal field is bits 7 to 0.
2. Choose the clock leaf before the flop. Clock cells drive at most eight
   pins, and none can be added in metal, so the leaf must have at most
   seven sinks. It must trace to the ``clk_core`` pad through no clock gate,
   multiplexer or RF DAC trunk, so that the flop sees every cycle, and its
   sinks need fast hold margin in every mode, since the added load moves
   them (``release-1/eco/release-1.3/leaf_hold.tcl`` lists the slack per leaf). Two
   scan neighbours on one of the shorter chains must sit on it. Then take
   the spare flop nearest that leaf.
3. Wire the fix from spare cells. Spare cells are ``dont_touch``: clear it
   on each cell you use, or the database refuses the new connections. Take
   the inputs off their tie nets, connect inputs and outputs to the logic,
   and route only the nets that changed: ``global_route
   -start_incremental``, the edits, ``odb::dbWire_destroy`` on every net
   whose pins changed (the leaf, the reset and scan-enable nets and the tie
   nets among them), ``global_route -end_incremental`` and
   ``detailed_route``. No cell moves and none is added, and the fillers
   stay.
4. Keep the scan chains whole. A used spare flop takes its reset from the
   core reset net of its neighbours and is spliced between them, and the
   chains must stay within one flop of each other. Write the used-spare
   list and the chain record, which the scan check reads (:doc:`test`).
5. Prove it. Synthesize the changed RTL, which gives the equivalence
   check's reference, and run sign-off with ``[frozen]`` starting at the
   release before and ``keep = ["base_layers", "pins", "pin_order",
   "outline", "clock_tree"]``, with ``except`` naming the flop that joins
   the tree and the reason. ``make frozen-figures`` counts cells and nets
   from the DEFs, and ``make masks`` compares the two GDS files layer by
   layer, failing when a layer other than metal, via and metal fill
   differs.

The spares that a change used leave the spare cell list of the next
hand-off, and ``used_spares.txt`` lists them with their new function and
nets. Release 1.2's own ECO, which added the spares and the revision
register, is ``release-1/eco/release-1.2/eco_change.tcl`` with
``release-1/eco/release-1.2/eco_finish.tcl``. It places the new cells in free sites
with every start cell locked, repairs slew, load and fanout on the changed
nets alone, routes them incrementally and puts the fillers back.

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
  banks. Scan shift is timed from ``shift_<corner>.sdc`` with the netlist.
