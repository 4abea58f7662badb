Memories
========

The core holds seven SRAM macros from the IHP SG13G2 SRAM library. Each sits
in a wrapper that contains the macro as ``u_macro`` and its BIST collar as
``u_collar``. The wrapper ties A_DLY and B_DLY to 1, as the datasheet
requires, sets every bit mask to ones, and puts every clock pin (A_CLK,
B_CLK, A_BIST_CLK, B_BIST_CLK) on ``clk``. Apart from the memory enable,
your functional signals reach the macro pins without logic.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Instances
     - Words x bits
     - Ports
   * - ``sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``u_table0``, ``u_table1``
     - 512 x 32
     - A, B
   * - ``sram_1p_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_bins``
     - 512 x 64
     - A
   * - ``sram_1p_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_refdelay``
     - 256 x 32
     - A
   * - ``sram_1p_256x16``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - ``u_envdelay``
     - 256 x 16
     - A
   * - ``sram_2p_1024x32``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - ``u_capref``, ``u_capfb``
     - 1024 x 32
     - A, B

Ports
-----

The single-port wrappers have the ``a_`` group only. ``AW`` and ``DW`` are
the macro's address and data widths.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, to every clock pin of the macro.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Resets the collar only.
   * - ``a_men``, ``b_men``
     - in
     - 1
     - Memory enable. Nothing happens at an edge where it is low.
   * - ``a_wen``, ``b_wen``
     - in
     - 1
     - Write enable.
   * - ``a_ren``, ``b_ren``
     - in
     - 1
     - Read enable. With ``wen`` also high the access is a write-through.
   * - ``a_addr``, ``b_addr``
     - in
     - AW
     - Word address.
   * - ``a_din``, ``b_din``
     - in
     - DW
     - Write data.
   * - ``a_dout``, ``b_dout``
     - out
     - DW
     - Read data, straight from the macro pins.
   * - ``mb_mode``, ``mb_port_b``, ``mb_op_valid``, ``mb_op_write``,
       ``mb_addr``, ``mb_data``
     - in
     - 1, 1, 1, 1, 10, 1
     - BIST bus from ``u_mbist_ctrl`` (see :doc:`bist`).
   * - ``mb_fail``
     - out
     - 1
     - Sticky BIST failure of this macro, cleared while ``mb_mode`` is low.

Access
------

Every control and data input is sampled at the rising edge of ``clk``. A
read (``men`` and ``ren`` high) at edge n puts the word on ``dout`` after
that edge. The word stays there until the next read or write-through on the
same port. A write alone leaves ``dout`` unchanged. You can issue an access
at every edge, including a write to the address that the previous edge
read.

The two ports of a two-port macro are independent. The macro has no
conflict handling, so a read of an address that the other port writes at
the same edge returns undefined data. The written word is stored correctly.

The macros power up with random contents. Nothing in the core may use a
word before it has been written (see :doc:`../plan`, section Memories).

Timing
------

The figures below are the datasheet's. The read access leaves little of
the 10 ns cycle at the slow corner, so ``dout`` must go straight into a
register placed at the macro's pin edge, with no logic between. The macro
pins have long hold requirements (about 1.0 ns on DIN and 0.85 ns on ADDR at
the slow corner), which the flow meets with delay cells.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT, slow (ns)
     - Clock to DOUT, fast (ns)
     - Size (um)
   * - 2P_512x32
     - 6.62
     - 2.41
     - 685.49 x 219.77
   * - 1P_512x64
     - 6.48
     - 2.37
     - 784.48 x 191.34
   * - 1P_256x32
     - 5.19
     - 1.90
     - 416.64 x 118.78
   * - 1P_256x16
     - 5.06
     - 1.86
     - 236.80 x 118.78
   * - 2P_1024x32
     - 7.48
     - 2.74
     - 685.49 x 385.37

The slow column is the datasheet's wc_1d08V_125C corner and the fast column
its bc_1d32V_m55C corner.

During BIST
-----------

The macro's datasheet forbids any access one cycle before and one cycle
after a change of BIST_EN. The collar therefore forces the functional memory
enable of a port low from the edge before that port's BIST_EN rises until
the edge after it falls. A functional access in that window is dropped, not
delayed. The controller's ``active`` output covers the window with margin
(the exact edges are in :doc:`bist`), so a unit that stops its traffic while
``active`` is high never loses an access. While BIST_EN is high the macro
ignores the functional port, and ``dout`` shows the BIST reads.
