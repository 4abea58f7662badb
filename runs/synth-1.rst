First full synthesis
====================

The first synthesis of the complete RTL, at commit ``5157172`` with
``RECT_TO_POLAR_STAGES`` at its planned 16, ran with ``make synth`` from a
clean checkout: slow corner Liberty for cells, pads and the five macros,
the technology LEF for wires, ``constraints/func.sdc``, register names and
polarity kept, and units kept apart for counting with optimisation across
their borders. It took 17 s on 8 threads.

Synthesis estimates that the 10 ns clock is met with 0.24 ns to spare:

.. code-block:: text

   Note: [FLOW-040] 39271 cells, 6863 of them registers, area 2856496.5; the clock
   of 10.00 ns is met with 0.24 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_core/u_feedback_demod/u_polar/
   g_pair[2].y_q[17]$_DFF_P_/Q to u_core/u_feedback_demod/u_polar/g_pair[3].z_q[19]$_DFF_P_/D

Cells by unit
-------------

Counts come from ``scripts/count_cells.py`` on the flat netlist; pads and
macros are left out, and the cells of each memory wrapper are its BIST
collar. The plan's estimates exclude hold cells, as these counts do.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan
   * - ``u_feedback_demod``
     - 10,978
     - 174,968
     - 7,700
   * - ``u_interpolator``
     - 6,324
     - 105,525
     - 4,600
   * - ``u_fwd_polar``, ``u_fwd_unwrap``
     - 5,615
     - 81,708
     - 4,000
   * - ``u_polar_filter``
     - 2,539
     - 43,953
     - 2,800
   * - ``u_estimator``
     - 2,532
     - 41,181
     - 2,900
   * - ``u_precorrector``
     - 1,878
     - 27,444
     - 2,200
   * - ``u_reg_file``, ``u_spi_slave``
     - 1,937
     - 31,846
     - 2,400
   * - ``u_envelope_delay``
     - 1,555
     - 22,569
     - 1,000
   * - ``u_rf_synth``, ``u_rfdac_delay``
     - 1,550
     - 22,285
     - 2,600
   * - ``u_link_rx``, ``u_link_fifo``
     - 847
     - 31,375
     - 1,300
   * - ``u_capture``
     - 529
     - 12,680
     - 500
   * - ``u_adc_capture``, ``u_adc_fifo``
     - 236
     - 9,045
     - 400
   * - ``u_mbist_ctrl`` and the seven collars
     - 1,697
     - 33,036
     - 1,400
   * - clocks, resets, synchronizers, ``u_output_control``
     - 49
     - 1,459
     - 400
   * - logic moved to ``u_core`` across unit borders
     - 917
     - 8,058
     -
   * - one cell of the chip top
     - 1
     - 13
     -
   * - Total
     - 39,184
     - 647,144
     - 34,200

Of the total, 1,375 are buffers and tie cells. Without them the design has
37,809 cells, 22% over the specification's planned 31,000 and 11% over the
plan's own sum. The feedback demodulator (43% over its estimate), the
interpolator (37%) and the forward converter (40%) account for most of the
excess. Each stage of ``RECT_TO_POLAR_STAGES`` moves about 250 cells in
each converter, so the accepted range (13 to 18) cannot bring the count
to 31,000: the lowest setting saves about 1,500 cells. The stage count and
the specification's planned size are for the RTL owners to settle.

What was not checked
--------------------

The count is of this one synthesis at the slow corner. Scan flops, clock
tree and repair buffers come later (see the placement run record).
