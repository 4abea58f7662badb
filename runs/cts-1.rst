Clock tree and the RF DAC bank
==============================

The clock tree was built on the placed chip of the first placement run, at
commit ``03b3d24``, with ``make cts route`` from a clean checkout (29 s).
Timing was then read at one corner per session with
``scripts/time_corner.tcl``, because a generated clock's latency mixes the
corners when several are loaded. Wires are estimated from placement.

The RF DAC registers, the delay chains and ``u_rfdac_clk_buffer`` are kept
out of repair, and the registers and the clock buffer hang on a leaf of
their own (``u_rfdac_clock_leaf``, ``sg13g2_buf_8``) that the tree builder
leaves alone.

Cause
-----

Left to the placer inside its fence, each bit's register, chain and pad
driver are spread along the 1.4 mm east strip. This was first seen on a
partial netlist while the flow was written, and repeated on this commit
with the row placement taken out of a copy of ``flow/rfdac.tcl``. Bits far from
the middle of the bank got long wires on the register output, between
chain cells and into the pad, and the pad's rising delay grows with its
input slew, so the far bits missed setup at the slow corner by up to
0.64 ns while the middle bits still fitted:

.. code-block:: text

   slow  rfdac_data[13] (output)     9.52   10.16   -0.64 (VIOLATED)
   slow  rfdac_data[6]  (output)     9.52    9.41    0.12 (MET)
   fast  rfdac_data[13] (output)     3.42    3.68    0.27 (MET)

Fix
---

``flow/rfdac.tcl`` now places each bit as one row of abutted cells right in
front of its pad (register, seven ``dlygate4sd2``, one ``dlygate4sd1``, the
``buf_2`` driver), fixed before global placement, in an east strip widened
from 60 to 80 um so that the 46 um row fits beside the macros. Every bit
then has the same short wires, and only the clock leaf spans the bank.

.. list-table::
   :header-rows: 1

   * - RF DAC bank
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - spread by the placer
     - -0.64 to +0.12
     - +0.02 to +0.27
   * - one row per bit in front of its pad
     - +0.09 to +0.18
     - +0.01 to +0.09

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Worst setup slack (ns)
     - +0.09 (RF DAC bits 0 and 13)
     - +1.81
   * - Worst hold slack (ns)
     - -0.05
     - -0.06
   * - Total negative setup slack (ns)
     - 0
     - 0

The tree of ``clk_core`` has 81.9 ps of skew among its registers; its
latency runs from 1.87 to 2.41 ns when the divider and the clock gates are
counted. Hold repair at both corners with a 0.1 ns margin added 640 hold
buffers. Two ends still miss hold by 0.02 to 0.06 ns:

.. code-block:: text

   fast  u_core.u_envelope_delay.read_data[12]$_DFF_P_/SCD      -0.06 (VIOLATED)
   fast  u_core.u_envelope_delay.envdac_data[6]$_DFF_PN0_/SCD   -0.06 (VIOLATED)

Both are scan links between a ``clk_core`` register and a ``clk_env``
register. In shift mode both domains run on ``clk_core``, but in operation
the Liberty view times the scan input whatever ``SCE`` holds, so these
links are checked across the divider. A second round of hold repair left
them (RSZ-0064). They are open: the stitcher should keep the twelve
``clk_env`` registers in a segment of their own, or the two links should
get a delay cell by hand.

Global route on the tree's placement (``flow/route.tcl``) ends with 7
tracks of overflow on 7 gcell edges, the tightest gcell at 95% of what
detailed routing can fill, in the channel between ``u_bins`` and
``u_capref``; 3.15 m of wire.

What was not checked
--------------------

No extraction, no detailed routing, no typical corner. The RF DAC margins
of 10 to 90 ps rest on placement estimates of the short wires in each row
and of the clock leaf; they must be timed again on extracted parasitics.
The ``shift`` and ``bist`` modes were not timed after the tree.
