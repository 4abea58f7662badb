First whole sign-off
====================

``signoff run signoff/argentite.toml`` ran whole on the first routed
layout of the pass in ``route-2.rst``: every mode at the slow, typical and
fast corners, DRC with the extra rules and density, and LVS. After 95
minutes every check but DRC had ended, and DRC was still running two
parts of the extra rules and the main deck's last tiles, so the run gave
no verdict line. LVS took 50 minutes, and DRC's density part 31. The layout then still had the single RF DAC leaf, the scan link
from ``slot[2]``, the signal ports on TopMetal2 and no hold stage for
shift. Those were fixed in the same pass and judged again with
``--only``; the figures of both are below.

Sign-off configuration
----------------------

Three entries were needed before the layout checks could read the chip:

- ``[platform]`` lists the pad and bond pad views beside the kit's cells.
  A padded DEF is otherwise read without them, and every layout check
  stopped on ``sg13g2_Corner`` and ``bondpad_70x70``.
- ``[[timing.macro_pin]]`` lists the outside pins of the 31 output pads,
  which drive the board's 8 pF while their Liberty limits stop at 2.6 pF.
- ``[power]`` feeds each rail at its five core supply pads, where each
  pad's strap from the core ring meets it. The ring reached the pads only
  on its east and west sides, so ``flow/grid.tcl`` now straps the north
  and south pads and the west VDD pad by hand.

Results
-------

.. code-block:: text

   PASS  design, size, structure, bench, crossings, placement, equiv, parasitics
   PASS  coverage, antenna, grid, constrained, clocks, exceptions, sdc, corners
   PASS  gatesim, macros, mutants, power, rtl, lvs (26 of 26 items)
   PASS  ir           VDD 0.24%, VSS 0.23% (at most 3%)
   FAIL  electrical   fanout: u_rfdac_clock_leaf/X 15 (at most 8)
   FAIL  slack        hold/func: slot[2] to u_polar_filter.acc[9]/SCD -0.057 ns
                      output_hold/func/fast: rfdac_data -0.014 ns, 14 ends
                      hold/shift/slow: tx_mute to u_pin_sync.meta[0]/D -1.56 ns, 9 ends
                      removal/shift/slow: rst_n to u_bb_reset.held/RESET_B -1.28 ns, 226 ends
   FAIL  routing      top_layer: 60 nets above Metal5 (the signal ports on the bond pads' TopMetal2)
   drc (unfinished)   density: Activ 29.6% (at least 35%), GatPoly 10.3% (at least 15%),
                      and the window rules M2Fil.h to M5Fil.h (24 markers);
                      no marker in the front end, the wells and extra parts 1, 2, 3 and 5;
                      extra parts 0 and 4 and the rest of the main deck had not ended

The project's own current density check (``make current-density``) read
the IR check's segment currents of this layout:

.. code-block:: text

   current density: VDD Metal1       0.1135 mA/um of 1 ( 11.3%) at (336.67, 880.74) pass
   current density: VDD TopMetal2    0.5278 mA/um of 16 (  3.3%) at (330.08, 1850.68) pass
   current density: VDD Via2         0.0203 mA per cut of 0.4 (  5.1%) at (1167.19, 412.02) pass
   current density: VSS TopVia2      0.2819 mA per cut of 10 (  2.8%) at (474.00, 347.96) pass

Fixes and the last layout
-------------------------

``route-2.rst`` describes the fixes. The last layout was built in
``build/flow`` at the commit of the row ``final-1`` in ``runs.csv``.
``--only slack,electrical`` passes every mode and corner on it, and
``--only routing,antenna,grid,placement,macros`` passes all five:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  electrical   28 of 28 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  macros       23 of 23 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.036 hold_slack_ns=0.055 placed_cells=45120
            cell_area_um2=804841 utilisation_pct=51.8 wire_length_um=2.27e6 router_violations=0


.. list-table::
   :header-rows: 1

   * - Item
     - First routed layout
     - Last layout
   * - Worst setup slack (ns)
     - 0.204
     - 0.036
   * - Worst hold slack (ns)
     - -1.56
     - 0.055
   * - Fanout over 8
     - 1 pin
     - none
   * - Signal nets above Metal5
     - 60
     - none
   * - Static IR drop, VDD and VSS
     - 0.24%, 0.23%
     - not run again
   * - DRC
     - density only
     - not run again

Clock report
------------

``make clock-report`` on the last layout, without derates, every register
that one clock alone reaches:

.. code-block:: text

   clock report: clock       registers  min (ns)  max (ns) skew (ns)     limit
   clock report: clk_core         5914     3.392     4.096     0.704     1.000 pass
   clock report: clk_env            12     4.387     4.516     0.129     8.000 pass
   clock report: adc_dclk          155     3.241     3.376     0.135     2.000 pass
   clock report: bb_clk            572     3.458     3.606     0.148     4.069 pass
   clock report: spi_sclk           93     2.957     3.064     0.107    10.000 pass

At the fast corner ``clk_core`` spreads from 1.435 to 1.744 ns (0.309 ns).
The insertion delay counts from the clock port and holds about 1.5 ns
(slow) of input pad. The earliest ``clk_core`` register is the divider
``slot[2]``, which the tree clocks early to balance ``clk_env`` behind
it, so the spread among the other registers is smaller than the figure.

Open items
----------

Sign-off reads one list of open items, and the project keeps it in
``tb/pending``, whose one row (the export of the final layout stopping at
``bondpad_70x70``) no longer fails: with ``[platform]`` naming the bond
pad, gatesim passed 24 of 24 in this run. These rows belong in that list:

.. code-block:: text

   argentite:drc:rule/AFil.g   Activ covers 29.6% of the chip against at least 35%: the kit's filler.py ran with no_activ, since its Activ and poly step is too slow on this die; an own tiled Activ fill is open (first whole sign-off, runs/signoff-1.rst)
   argentite:drc:rule/GFil.g   GatPoly covers 10.3% of the chip against at least 15%, for the same reason as AFil.g
   argentite:drc:rule/M2Fil.h  Metal2 in 5 windows of 800 um over the macro rows is at 20.3% and more against at least 25%: the macros' own Metal2 is sparse and no fill goes inside them; the windows need fill or a floorplan with less macro area per window
   argentite:drc:rule/M3Fil.h  Metal3 in 4 windows of 800 um over the macro rows is under 25%, for the same reason as M2Fil.h
   argentite:drc:rule/M4Fil.h  Metal4 in 4 windows of 800 um over the macro rows is under 25%, for the same reason as M2Fil.h
   argentite:drc:rule/M5Fil.h  Metal5 in 9 windows of 800 um is under 25%: over the macros it holds only the grid's straps (2 um each 20 um) and the signal routes, and the kit's fill leaves the macros' outlines empty

What was not checked
--------------------

The whole sign-off was not repeated on the last layout: IR drop, DRC, LVS
and the function checks there rest on the first layout, and DRC did not
end even there. With ``[decks] extra_rules = false``, which a layout of
over 10,000 cells allows, the next whole run should end sooner. The fill leaves
Activ and GatPoly below their density limits, because the kit's fill
script ran without its Activ step; an own tiled fill for them is open.
The current density check leaves 40,000 to 50,000 solver edges a rail
unjudged: those that join the grid to cell, macro and pad pins or run
inside them, which the grid's DEF wires do not describe.
