First placement of the full chip
================================

The complete RTL at commit ``5157172`` was synthesized, floorplanned and
placed with ``make synth place`` from a clean checkout, in 41 s on 8
threads. The run fixed the die size and showed that placement meets the
clock at the slow corner with scan flops, 5% derates and 0.3 ns of setup
uncertainty.

Die size
--------

``flow/floorplan.tcl`` derives the core from the synthesized netlist. Scan
flops and the repairs after placement are expected to grow the cell area by
about 12% and 15%, and the core holds the grown cells and the macros at 52%:

.. code-block:: text

   floorplan: cells 647300 um2 (grown 833722), macros 1057353 um2
   floorplan: core by area 1907.0, by pads 1520.0, by macro row 1811.0 um
   floorplan: die 2628 um square, core 1908.0 um

The core by area is sqrt((833,722 + 1,057,353) / 0.52) = 1,907 um. The pad
ring alone would allow a 1,520 um core (20 pads of 80 um and two 180 um
corners a side, 140 um of bond pad and seal ring space), and the south row
of capture buffers with its edge strips and ADC channel needs 1,811 um, so
area decides. Each edge adds 320 um of pad ring and 40 um for the core ring
and pin escape, which gives the 2,628 um die. After placement and repair
the cells and macros fill 51% of the core.

Macros
------

.. code-block:: text

   macros: u_capfb     MX  at   420.0   422.9
   macros: u_capref    MX  at  1502.5   422.9
   macros: u_refdelay  MX  at   420.0   948.2
   macros: u_bins      MX  at   916.6   948.2
   macros: u_envdelay  MX  at   420.0  1167.0
   macros: u_table1    MX  at  1502.5  1339.6
   macros: u_table0    R0  at  1502.5  1699.4

The capture buffers sit on the south edge with their pins toward the ADC
FIFO, ``u_refdelay`` and ``u_bins`` form the south-west row, ``u_envdelay``
is on the west side, and the tables share a 140 um channel on the east side
with both pin edges facing it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan flops
     - 6,849, in six chains of 1,141 or 1,142
   * - Plain flops
     - 14, the RF DAC registers
   * - Cell and macro area after repair
     - 1,837,313 um2, 51% of the core
   * - Worst setup slack, slow corner, ideal clocks
     - +1.04 ns
   * - Total negative slack
     - 0
   * - Place checks
     - endpoints constrained, constraints matched, macros legal, supplies
       connected

The worst endpoints by unit (``scripts/slack_by_unit.py`` on
``endpoints.rpt``) are the paired micro-rotations of the two CORDIC
converters, then the capture read data and the precorrector product:

.. code-block:: text

   u_core.u_feedback_demod    1.04  u_core.u_feedback_demod.u_polar.g_pair[1].z_q[19]$_DFF_P_/D
   u_core.u_fwd_polar         1.04  u_core.u_fwd_polar.g_pair[1].z_q[19]$_DFF_P_/D
   u_core.u_capref            1.09  u_core.u_capref.u_collar.read_data[30]$_DFF_P_/D
   u_core.u_capfb             1.10  u_core.u_capfb.u_collar.read_data[2]$_DFF_P_/D
   u_core.u_capture           1.13  u_core.u_capture.fb_dout[10]$_DFF_P_/D
   u_core.u_precorrector      1.15  u_core.u_precorrector.product[23]$_DFF_P_/D
   u_core.u_polar_filter      1.18  u_core.u_polar_filter.acc[37]$_DFF_P_/D
   u_core.u_interpolator      1.18  u_core.u_interpolator.coeff[19]$_DFF_P_/D
   u_core.u_rf_synth          1.33  u_core.u_rf_synth.nco[31]$_DFF_PN0_/D

What was not checked
--------------------

Clocks are ideal at this stage, so the RF DAC data ports, whose budget
counts from the forwarded clock through its pad, are left out of the
placement repair and judged after the clock tree (see the clock tree run
record). Hold is judged after the clock tree too. Wires are estimated from
placement, not extracted.
