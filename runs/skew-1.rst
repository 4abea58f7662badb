Clock skew at the fast corner, release 2.1
==========================================

The first layout of release 2.1 (the estimator's pause, ``REVISION``
0x0400) ran through the mainline flow of release 2.0 unchanged, and every
sign-off check that was run on it passed (``--only
slack,clocks,electrical,structure``: setup +0.032 ns, hold +0.020 ns). The
project's own clock report failed at the fast corner:

.. code-block:: text

   clock report: clk_core   5908   2.047   2.288   0.240   0.300 pass
   clock report: clk_core   5908   0.841   0.957   0.116   0.100 FAIL: skew over the limit

Release 2.0 had passed the same check at 0.099 ns, so the flow had no
margin there. The tree builder balances at the slow corner, where its
own skew read 139 ps with a reserve of 114 ps for routing. At the fast
corner cells speed up more than wires, so subtrees with long wires behind
a clock gate come late, and the limits (0.30 ns slow, 0.10 ns fast) make
the fast one bind.

Runs
----

Each run took the flow from the floorplan to the final database at 8
threads (about 3 minutes), then ``make clock-report``. The arrivals of
every clk_core register at the fast corner were listed by a one-off
script and grouped by the leaf buffer that drives them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Change
     - Skew slow
     - Skew fast
     - Seen
   * - none (``-max_skew 0.15``)
     - 0.240
     - 0.116
     - single-register leaves near the root at 0.841 ns, the capture read
       gate's and the bin accumulator's subtrees at 0.949 to 0.957
   * - ``-max_skew 0.10``
     - 0.184
     - 0.107
     - 98% of registers within 0.934 to 0.995 ns, the capture control
       gate's 26 registers at 1.007 to 1.028
   * - and the tree builder allowed to copy clock gates; and the fast corner defined first
     - 0.184
     - 0.107
     - no change: no gate was copied, and the builder kept balancing at
       the slow corner
   * - and the capture gates split (``rtl/capture.sv``)
     - 0.221
     - 0.121
     - no outlier left, but a wider spread (0.980 to 1.074 ns for 98%),
       gated registers late and free ones early
   * - and the skew trim stage, first form
     - 0.163
     - 0.099
     - 18 leaves trimmed; the reset synchronizers of the clock control
       were wrongly left out, and macro leaves were skipped
   * - and the skew trim stage as committed
     - 0.163
     - 0.089
     - 87 leaves trimmed by one ``sg13g2_buf_1`` each

The capture control gate's registers sat on both sides of ``u_bins``:
the counts by the capture macros, below it, and the state by the
register file, above it. The subtree below the gate went round the
785 um macro (a branch buffer stood at its west end, 380 um from the
gate). The read gate's address registers and read control were split the
same way. Each part now has its own gate on the same enable.

Skew trim
---------

``flow/eco_skew.tcl`` runs on the routed database before hold repair. It
times the clk_core registers at the fast corner on extracted wires, takes
the latest arrival, and puts a buffer in front of each leaf buffer whose
registers arrive more than 0.080 ns before it, when the leaf drives
nothing else of the tree and the added delay keeps its latest register
no later than the latest of all. The clk_env divider and the RF DAC bank
stay out, as in the clock report. The first form's inserted cells delayed
their leaves by 35 to 47 ps at the fast corner (39 in the mean), whether
``sg13g2_buf_1`` or ``sg13g2_buf_2``, so the stage uses the smaller one
and counts 39 ps a cell.

.. code-block:: text

   skew trim: before, clk_core registers 0.959 to 1.079 ns, skew 0.120
   skew trim: 87 leaves below 0.999 ns get a cell in front
   skew trim: after, clk_core registers 0.990 to 1.079 ns, skew 0.089

The trimmed registers clock later by about 39 ps at the fast corner, so
hold into them got worse. The hold stages after the trim mend that as
before (one end left short after func repair at the fast corner, padded
by the stage itself).

Not done
--------

The one-off listing script was not committed. The trim reads arrivals
once and routes once, so a leaf whose neighbours' rerouting moves it
after the trim is not revisited; the clock report after the last stage
judges the result.
