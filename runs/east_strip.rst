RF DAC east strip alone
=======================

The RF DAC bank was timed alone before the rest of the floorplan, to find
the fixed delay between each data register and its pad. The harness in
``flow/east_strip`` holds 14 data registers and the forwarded clock's output
cell (``sg13g2_buf_4``) on one clock leaf, a delay chain per bit, and
``sg13g2_IOPadOut30mA`` pads into 8 pF. It is timed with the constraints of
the chip (``set_output_delay -max 6.5 / -min -0.5`` against the generated
clock ``rfdac_clk`` on its port, 0.3 ns setup and 0.05 ns hold uncertainty,
5% derates early and late) in one session per corner, at
``slow_1p08V_125C`` and ``fast_1p32V_m40C``. You can repeat it with
``make east-strip``.

Cause
-----

At the pins the data must change 0.55 to 3.2 ns after ``rfdac_clk`` once
uncertainty is taken off. The pads decide the window. Into 8 pF the 30 mA
pad falls faster than it rises, by 0.17 ns at the slow corner and 0.36 ns
at the fast corner, and the 5% derates on about 3.9 ns (slow) and 1.7 ns
(fast) of pad delay take another 0.39 and 0.17 ns. The binding pair is
therefore setup on a falling or rising bit at the slow corner against hold
on a falling bit at the fast corner. A chain of one cell type changes
between corners by about the same factor (2.3 to 2.9) as the pads, so it
moves both ends of the window together and cannot open it:

.. code-block:: text

   3 x dlygate4sd3, fast:  1.310    2.476 v g_bit[0].u_pad/pad (sg13g2_IOPadOut30mA)
                           1.801    2.115 ^ u_pad_rfdac_clk/pad (sg13g2_IOPadOut30mA)
                                   -0.145   slack (VIOLATED)

Fix
---

The steps of ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd1_1`` are fine
enough to place the data edge in the remaining gap, and a ``sg13g2_buf_2``
before the pad gives the pad a sharp input edge, which shortens its rising
delay at the slow corner. Seven ``dlygate4sd2`` cells, one ``dlygate4sd1``
and one ``buf_2`` per bit fit both corners for every wire load tried on the
net to the pad (5, 10 and 20 fF):

.. code-block:: text

   slow:  3.916    7.621 v g_bit[0].u_pad/pad (sg13g2_IOPadOut30mA)
                    0.040   slack (MET)
   fast:  1.300    2.678 v g_bit[0].u_pad/pad (sg13g2_IOPadOut30mA)
                    0.046   slack (MET)

Results
-------

Worst slack over both corners and all four checks (setup and hold, rising
and falling data), with 10 fF on the net to the pad. The range gives 5 and
20 fF.

.. list-table::
   :header-rows: 1

   * - Chain per bit
     - Register
     - Worst slack (ns)
     - Range (ns)
     - Binding check
   * - 3 x dlygate4sd3
     - dfrbpq_1
     - -0.217
     - -0.226 to -0.199
     - hold, falling, fast
   * - 4 x dlygate4sd3
     - dfrbpq_1
     - -0.121
     - -0.209 to -0.077
     - setup, rising, slow
   * - 7 x dlygate4sd2
     - dfrbpq_1
     - -0.051
     - -0.059 to -0.034
     - hold, falling, fast
   * - 10 x dlygate4sd1
     - dfrbpq_1
     - -0.055
     - -0.064 to -0.038
     - hold, falling, fast
   * - 3 x dlygate4sd3, 2 x dlygate4sd1
     - dfrbpq_1
     - -0.049
     - -0.058 to -0.032
     - hold, falling, fast
   * - 7 x dlygate4sd2, buf_2
     - dfrbpq_1
     - -0.045
     - -0.050 to -0.035
     - hold, falling, fast
   * - 7 x dlygate4sd2, dlygate4sd1, buf_2
     - dfrbpq_1
     - 0.040
     - 0.017 to 0.041
     - setup, falling, slow
   * - 7 x dlygate4sd2, dlygate4sd1, buf_2
     - sdfrbpq_1
     - -0.017
     - -0.039 to -0.005
     - setup, falling, slow
   * - 3 x dlygate4sd3, dlygate4sd1, NOR2 and NAND2
     - dfrbpq_1
     - 0.012
     - -0.003 to 0.012
     - hold, falling, fast

The chain that fits is seven ``dlygate4sd2``, one ``dlygate4sd1`` and one
``buf_2``, behind a plain ``sg13g2_dfrbpq_1`` register. A scan flop's longer
clock-to-output breaks it at the slow corner, so the 14 RF DAC registers
are left out of the scan swap. Their outputs reach the pads directly, so
the tester still observes what they capture. The NOR and NAND pair (second
input tied to its non-controlling value) delays falling edges more than
rising ones and also fits, but with less margin, so it is not used.

What was not checked
--------------------

The margin is about 40 ps at each end, and the harness has no clock tree
and no extracted wires. A skew between the data registers and the
forwarded clock's output cell moves both ends by the same amount in the
same direction: a data register clocked 40 ps late breaks slow setup, and
40 ps early breaks fast hold. The leaf must be balanced by hand after the
clock tree is built and timed again with extracted parasitics. The flow must
keep the chain cells and the registers from being resized or removed. The
typical corner was not timed.
