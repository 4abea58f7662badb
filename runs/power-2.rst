Power of the gated trial layout
===============================

Run ``trial-2.0`` laid out the gated RTL of commit ``51ad804`` (every
measure of ``doc/power.rst``, M1 to M9) with the flow of commit
``b19f376`` on release 1.3's die, pad ring, pinout and macro placement,
scan stitched, spares and revision ties placed, the tree built for the
gates, through detailed routing and the routed repairs, at 8 threads
(``make BUILD=build/trial final``). Its power was then measured with
sign-off's own check on that layout::

   signoff run signoff/argentite.toml --only power -D layout=build/trial

and broken down as release 1.3's was (``scripts/power_breakdown.py``),
with release 1.3's duties for the group kinds, then compared with
``runs/power-1.rst`` by ``scripts/power_compare.py``
(``make -f tests/power/power.mk compare`` does both for the final layout).
The RTL assertion fix of ``2bd9ca1`` leaves the synthesized netlist as it
was, so the same layout comes from every later commit up to the flow's
next change. Release 1.3's figures are from run ``release-1.3``.

Result
------

Core power fell from 42.56 mW to 22.47 mW, well below the 32.5 mW target,
and below the estimate with every measure (27.31 mW).

.. list-table:: Sign-off's split at typical on the workload, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Trial, gated
     - Change
     - Target
   * - Sequential
     - 25.216
     - 11.987
     - -13.229
     - 17.5
   * - Clock
     - 9.471
     - 5.450
     - -4.021
     - 7.5
   * - Combinational
     - 6.816
     - 4.473
     - -2.343
     -
   * - Macros
     - 1.052
     - 0.560
     - -0.492
     -
   * - Core (``power_mw - pad_power_mw``)
     - 42.556
     - 22.470
     - -20.086
     - 32.5
   * - Pads
     - 58.130
     - 56.691
     - -1.439
     -
   * - Total (``power_mw``)
     - 100.686
     - 79.161
     - -21.525
     -

By measure
----------

The breakdown gives the clock-pin power of each measure's flops, which is
what a closed gate stops. The estimate of ``doc/power.rst`` also counted
the flops' share of the leaf buffers and took the gates off, so it is the
larger figure by that share.

.. list-table:: Clock-pin power of each measure's flops, mW
   :header-rows: 1

   * - Measure
     - Flops
     - Release 1.3
     - Trial
     - Saved at the pins
     - Estimated saving
   * - M1 register file
     - 252
     - 0.976
     - 0.001
     - 0.976
     - 1.267
   * - M2 forward path at the slot rate
     - 469
     - 1.814
     - 0.543
     - 1.271
     - 1.584
   * - M3 envelope path
     - 425
     - 1.643
     - 0.402
     - 1.241
     - 1.616
   * - M4 polar converter stages
     - 1084
     - 4.194
     - 0.325
     - 3.870
     - 5.107
   * - M5 feedback front end and reference delay
     - 178
     - 0.691
     - 0.161
     - 0.530
     - 0.701
   * - M6 bin accumulator and update engine
     - 319
     - 1.235
     - 0.062
     - 1.173
     - 1.549
   * - M7 capture
     - 198
     - 0.768
     - 0.018
     - 0.750
     - 0.975
   * - M8 BIST controller and collars
     - 454
     - 1.757
     - 0.000
     - 1.757
     - 2.322
   * - M9 interfaces
     - 100
     - 0.115
     - 0.020
     - 0.096
     - 0.121

Each measure's flops lost 70 to 100% of their clock-pin power. M2 and M3
count the ungated shared multipliers and the serial multiplier with their
groups (92 and 34 flops), which keep their 0.36 and 0.13 mW, and M5 keeps
the feedback front end, which is enabled on half the edges. No measure
saved much less than its estimate, so none needed a fix before detailed
routing.

The clock network shows where the rest came from. The tree above the
gates shrank with its sinks, and the gated subtrees draw little:

.. list-table:: Clock trees, mW
   :header-rows: 1

   * - Tree
     - Release 1.3 cells
     - Release 1.3 network
     - Trial cells
     - Trial network
   * - ``clk_core`` above the gates and its ungated sinks
     - 1088
     - 9.038
     - 464
     - 4.266
   * - Gated subtrees
     - 402 (28 gates)
     - 0.127
     - 1412 (123 gates)
     - 0.975

The savings also reached groups that the estimate held unchanged, which
this run did not break down by cause. Combinational power fell by
2.34 mW, where the hold multiplexers are gone and the pipeline registers
that now keep their last sample no longer drive new values into their
fan-out. The macros drew 0.49 mW less, where the collars' registers at
the macros' BIST pins no longer load on every edge. Pad power fell by
1.44 mW, although the outputs carry the same values on the same cycles
(the lockstep comparison).

Clock tree and timing of the trial
----------------------------------

Each gate was moved to the centre of the registers it clocks before the
tree was built and held there through the tree stage. ``make
clock-report`` on the trial layout puts every gate within 14 um of that
centre, counted beyond a macro or blockage that the centre falls in (the
capture's port A registers straddle table 1's keep-out). The gated sinks,
as groups of their own, arrive inside the range of the whole clock:

.. list-table:: ``clk_core`` arrivals, ns
   :header-rows: 1

   * - Corner
     - All registers
     - Skew (limit)
     - Gated sinks (4,313)
   * - Slow
     - 2.076 to 2.267
     - 0.191 (0.30)
     - 2.102 to 2.267
   * - Fast
     - 0.857 to 0.956
     - 0.099 (0.10)
     - 0.877 to 0.956

The skew limits follow from the same derivation as in ``doc/plan.rst``
(Clock skew), with this layout's figures: the latest arrival less the
arrival behind the root buffer is 2.27 - 0.57 ns at slow and
0.96 - 0.19 ns at fast, so the derates on the unshared tree stay 0.17 and
0.08 ns and the limits stay 0.30 and 0.10 ns. At fast the skew uses the
whole limit, so scan links in shift depend on the routed hold repair,
which sign-off confirms with 0.054 ns of hold in ``shift`` at fast. The
macro inputs' hold budget now binds at the reference delay's macro
(``A_ADDR`` and ``A_DIN``, 0.054 ns in ``func`` at fast), whose data come
from gated registers clocked up to 0.1 ns before the macro. Repair left
four of its inputs a few picoseconds short, which the flow now pads below
twice the hold margin (``flow/hold.tcl``).

``make gating-report`` gives the enable setup slack of all 123 gates in
``func`` and ``bist`` at slow. The worst is 1.591 ns, at the
interpolator's resampler gate (``u_f_gate``), one of release 1.3's own.
Sign-off's ``slack``, ``electrical``, ``clocks``, ``crossings`` and
``structure`` on the trial layout all passed (57 slack items; worst
setup 0.031 ns at the RF DAC outputs, worst hold 0.054 ns).

What failed on the way
----------------------

- The first trials placed the gates at their sinks' centres, and the tree
  stage's legalization then pushed some 35 to 56 um away, where the
  tree's first buffers landed on them. The gates are now held in place
  through the tree stage.
- Repair in the placement stage merged 9 of the 32 revision ties as ties
  that look alike, and legalization moved three pairs apart. The pairs are
  now fixed side by side before legalization and kept from repair.
- Hold repair in the tree stage hung 11 loads on one BIST data buffer,
  over the fanout limit of 8, and the routed repair that chased it stopped
  with an internal error (LPN-0009). The tree stage now repairs the
  limits it broke.
- The scan check lost chain 4 at a link with eight buffers and inverters
  (``u_cic.comb_valid``), one more than its walker followed.

Not checked on the trial: IR drop, DRC and LVS (the final run judges
them), glitch power (sign-off's activity has no cell delays), and the
pads' power by cause.
