Fill density
============

The whole sign-off of layout ``final-1`` (``signoff-2``) failed six density
rules of the kit's deck: the global Activ and GatPoly densities (AFil.g,
GFil.g) and the 800 um windows of Metal2 to Metal5 (M2Fil.h to M5Fil.h).
The GDS then held the kit's metal fill only, since the kit's Activ and
GatPoly step had not finished on this die. This record covers the own fill
stage that replaced it, ``flow/fill.py``, and the four DRC runs that judged
it (``signoff run ... --only drc``, each with its own ``--out``).

Measurement
-----------

``scripts/fill_figures.py`` measured the GDS of ``final-1`` for the die and
for each density window (22 minutes, one core). The die is 6,848,689 um2:
macros 1,058,293 um2, cell rows 2,267,146 um2, pad cells and bond pads
1,945,042 um2, and 1,201,767 um2 (17.5%) free of any cell, most of it in
the band between core and pad ring, the rest in the macro halos and the
channels without rows. Only the free area can take Activ and GatPoly
fill, because sign-off allows no device layer over a cell.

The failing metal windows were not over the macros, as ``tb/pending`` had
said, but over the densest cell rows west of the centre, where the routes
leave little room between them and the kit's 1 um squares on a wide pitch
reached only 16 to 24%:

.. list-table::
   :header-rows: 1

   * - Window (lower left, um)
     - Macro %
     - Rows %
     - Free %
     - Metal2 %
     - Metal3 %
     - Metal4 %
     - Metal5 %
   * - (400, 800)
     - 19.7
     - 69.0
     - 11.2
     - 20.2
     - 19.7
     - 21.1
     - 18.8
   * - (800, 800)
     - 25.0
     - 63.8
     - 11.2
     - 21.2
     - 21.8
     - 23.1
     - 19.7
   * - (400, 1200)
     - 3.2
     - 95.3
     - 1.5
     - 17.8
     - 15.6
     - 16.8
     - 20.0
   * - (800, 1200)
     - 10.2
     - 84.1
     - 5.7
     - 18.5
     - 18.4
     - 18.1
     - 18.8
   * - (400, 400)
     - 56.9
     - 28.4
     - 14.6
     - 31.0
     - 32.9
     - 35.2
     - 23.5

Activ stood at 29.6% of the die and GatPoly at 10.3%. To reach 35% and
15%, fill had to add about 0.37 mm2 of Activ and 0.33 mm2 of GatPoly.
Fill squares of Activ at 46% of the free area give at most 0.55 mm2, so
Activ could be met there alone, but GatPoly could not, with the two kept
apart. The rows' filler cells were the plain 1- and 2-site cells; the
kit's 4- and 8-site filler cells carry Activ and GatPoly strips of their
own (GatPoly 36% of the cell against 23%).

Decision
--------

- The rows take the kit's filler cells widest first (``flow/final.tcl``).
  Decap cells stay out: they break the kit's Metal1 spacing beside routed
  wires when placed after routing.
- The free area takes 3.4 um Activ squares on a 5 um pitch, each with a
  3.0 um GatPoly square on it, 2 um from any cell outline and 4 um inside
  the seal ring.
- Metal1 to Metal5 take 1 um squares on a 1.3 um pitch (Metal1 on 1.4 um),
  0.5 um from drawn metal of the layer, over the rows, the band and the
  pad cells, outside the bond pads, and outside the macros on Metal1 to
  Metal4. Metal5 also goes over the macros.
- The die is filled in tiles whose edges fall on the squares' footprints,
  each layer in a process of its own; the six parts and their merge take
  about three minutes (``make gds``).

No macro had to move, since no window was short because of macro area.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Fill
     - Result
   * - ``drc-fill-1`` (``51aa02a``)
     - Metal fill outside the rows and pads, 1.2 um squares on 1.8 um
     - AFil.g, GFil.g, M4Fil.h, M5Fil.h pass; M1.j (Metal1 33.1%), M2.j
       (Metal2 30.8%) fail, and M2Fil.h in 2 windows, M3Fil.h in 1
   * - ``drc-fill-2`` (``5e906f7``)
     - Metal1 also in the rows, Metal1 and Metal2 in 1 um squares, metal
       fill between the pad cells' metal
     - densities pass but M3Fil.h in window (400, 1200) at 24.8%; 2,465
       Metal2 and 220 Metal3 fill squares closer than 0.42 um to pad metal
       (M2Fil.c, M3Fil.c)
   * - ``drc-fill-4`` (``6cdd85b``)
     - Metal3 to Metal5 in 1 um squares; pad subcells' metal kept clear
     - PASS: every rule of the main deck and every density rule, 72
       minutes

``drc-fill-3`` was stopped: it judged a GDS that still had the pad fault.

The spacing fault of ``drc-fill-2`` came from the search for drawn metal,
which left out the row cells by a name pattern that also matched the pad
cells' own subcells (their clamps, diodes and level shifters), so their
metal was not seen. The fill now leaves out the row cells by master.

Global densities before (``signoff-2``) and after (``drc-fill-4``), in
percent of the die, against the kit's bounds:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Bounds
   * - Activ
     - 29.62
     - 37.00
     - 35 to 55
   * - GatPoly
     - 10.29
     - 17.49
     - at least 15
   * - Metal1
     - 38.98
     - 41.40
     - 35 to 60
   * - Metal2
     - 37.43
     - 46.62
     - 35 to 60
   * - Metal3
     - 44.41
     - 54.23
     - 35 to 60
   * - Metal4
     - 44.80
     - 56.30
     - 35 to 60
   * - Metal5
     - 42.62
     - 58.21
     - 35 to 60

Metal5 lies 1.8 points under its global maximum: a denser Metal5 fill
would break M5.k.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4313 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: not counted: 1076 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

In the two densest windows the fill of ``drc-fill-2``, with Metal3 to
Metal5 still in 1.2 um squares, gave (the measurement script, same GDS;
the windows of ``drc-fill-4`` were judged by sign-off only):

.. code-block:: text

   window (um)    macro%  rows%  free%    Activ  GatPoly   Metal1   Metal2   Metal3   Metal4   Metal5
   (   400, 1200)    3.2   95.3    1.5     35.1     25.4     34.3     30.1     24.8     30.4     33.8
   (   800,  800)   25.0   63.8   11.2     34.9     23.2     36.3     31.3     28.1     32.5     31.0

What was not checked
--------------------

The fill adds coupling capacitance that the timing extraction, which reads
the DEF, does not see. The kit's extra DRC rules were not run
(``[decks] extra_rules = false``). The recommended rule Pad.fR, which marks
every bond pad's exit from its I/O cell, is left out by sign-off inside the
kit's cells, as before.
