Route to GDS, first pass
========================

This pass took the chip from the clock tree to a routed database, a GDS
with seal ring and metal fill, and sign-off in every mode. It ran on the
netlist with ``RECT_TO_POLAR_STAGES`` at 13 (38,079 cells by unit, 1,500
buffers and ties aside), whose floorplan came out at a 2,617 um die and a
1,897 um core. Each flow stage took under a minute on 8 threads, the GDS
about 10 minutes, most of it metal fill.

Global route
------------

On the new netlist the global route of the old floorplan left 30 tracks
of overflow, all on Metal2 and Metal4 vertical edges. The congestion
report placed them in two spots, and the nets there told the cause:

.. code-block:: text

   capacity:7 usage:10   (864.0, 943.2) - (871.2, 950.4)      channel mouth, u_refdelay to u_bins
   capacity:17 usage:19  (907.2, 950.4) - (914.4, 957.6)
   capacity:7 usage:8    (1468.8, 1332.0) - (1476.0, 1339.2)  lower west corner of u_table1

The first is the mouth of the only channel between the capture row and
the north, 40 um between the ``u_refdelay`` and ``u_bins`` halos. Metal5
alone crosses the macro row, so every capture, ADC FIFO and BIST net to
the north passes there. ``flow/macros.tcl`` now leaves 100 um there.

The second is the corner where the table buses (shared by ``u_table0``,
``u_table1`` and ``u_bins``) and the precorrector's phase to the RF
synthesizer turn north round the tables, beside the register file's read
multiplexers, which the placer packed into that corner. The tables now
stand 40 um west of the east strip, which holds the RF DAC rows, so
nets can pass on both sides of them, and a blockage holds the cell
density at 45% in a 100 by 140 um area west of the corner. A capacity
cut on Metal2 over the corner was tried first and made it worse (27
tracks), since the router's region adjustment only takes capacity away.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
   * - old floorplan, old netlist (route-1)
     - 7
   * - old floorplan, 13-stage netlist
     - 30
   * - 100 um channel beside ``u_bins``
     - 6
   * - tables 40 um off the east strip
     - 7
   * - and the density limit at the table corner
     - 1 to 2

The last track, at the table corner, was left to the detailed router,
which routed with no violation. The global route holds 3.13 m of wire.

Detailed route
--------------

The first detailed route left 30 Metal1 shorts between supply rails and
the macros' own Metal1. The row cutter had left 12 rows whole across
macros, and their rails ran across the macros. ``flow/floorplan.tcl`` now
splits such rows by hand. The route then ends with no violation, with
126 antenna faults cured by 138 bridges and 6 diodes, and 2.26 m of wire.

Hold and the scan links
-----------------------

The two hold misses that the clock tree left (-0.06 ns) were scan links
between ``clk_core`` and ``clk_env`` registers. One of them ran from the
divider register ``slot[2]`` itself, whose output is the source of
``clk_env``. The stitcher now puts the twelve ``clk_env`` registers at the
start of chain 0, behind the scan input gate, which case analysis holds at
0 in operation, so no scan link is timed across the divider. A delay
cell was not chosen, because it would pad a link that only shift uses
against a clock that shift does not run.

Sign-off then found one more: ``slot[2]`` to ``u_polar_filter.acc[9]/SCD``
(-0.06 ns), which repair left short (RSZ-0064). The hold stage now pads
such ends with a delay cell by hand.

``shift`` failed removal from ``rst_n`` into 226 reset pins (-1.28 ns),
and repairing it padded the functional reset path past its 10 ns bound.
The tester holds ``rst_n`` inactive while it shifts, so
``constraints/shift.sdc`` now says so. The mute and fault inputs into
their synchronizers still missed by up to 0.69 ns: this flow's extraction
gives the nets between input ports and pads 1.85 pF, sign-off about
0.2 pF, so sign-off's pads are faster. The shift hold stages therefore
ask the inputs for 2.3 ns (slow) and 1.3 ns (fast) more hold, and put four
delay cells before each of the two synchronizer inputs.

RF DAC bank
-----------

The single leaf of 15 sinks broke the kit's fanout limit of 8. Two
leaves under the tree builder were placed on different branches, 0.1 ns
apart, and output hold at the fast corner failed by 0.08 ns. The bank now
hangs on a trunk buffer that drives the forwarded clock's buffer and two
leaves of seven registers. The clock thus leaves one leaf buffer ahead of
the data, which fixed output hold at the fast corner, and setup stays met
at the slow one.

Results
-------

Sign-off's timing on extracted wires (``--only slack,electrical``) of
the first routed layout, and of this pass's last layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Last layout
   * - Worst setup slack, every mode (ns)
     - 0.204
     - 0.036
   * - Worst hold slack, func and bist (ns)
     - -0.060 (``acc[9]/SCD``)
     - met
   * - Output hold, RF DAC, fast (ns)
     - -0.014
     - met
   * - Worst hold slack, shift (ns)
     - -1.56 (9 ends), removal -1.28 (226 ends)
     - met; 0.055 is the worst hold slack of all modes
   * - Fanout over 8
     - 1 pin (RF DAC leaf)
     - none
   * - Signal ports above Metal5
     - 60 (bond pads on TopMetal2)
     - none
   * - Hold cells
     - 640 (clock tree stage)
     - 1,198

What was not checked
--------------------

The layout tool's own timing of the routed chip disagrees with sign-off
on the port nets and, in its final stage, reports 0.35 ns of negative
slack on the bound from ``rst_n`` to the reset bypass multiplexers,
which sign-off does not report; sign-off's figures are the ones given
here. One round of setup repair runs at the slow corner, because a second
round stopped the router with an internal error. The typical corner was
timed only by sign-off.
