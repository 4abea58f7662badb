Power analysis of release 1.3
=============================

This record takes release 1.3's sign-off power apart, to set release
2.0's power targets and the recovery plan in ``doc/power.rst``. Every
power figure comes from the sign-off run ``release-1.3`` (``signoff run
signoff/argentite-1.3.toml --release`` on commit ``658e238``, 2026-12-22):
its per-instance table ``power/instances.tsv`` at typical (1.20 V, 25 C)
on the workload, its group lists in ``power/clocks.log``, its activity
``activity/activity.tcl`` and its figures in ``report.json``. The
netlist and DEF are release 1.3's final layout,
``release-1/build/release-1.3/flow/final/argentite_chip.{v,def}``, which
the release line builds byte for byte (DEF ``11e32228...``). Duties come
from a run of the testbench's ``workload`` test on release 1.3's RTL,
which ``make -C release-1 release-1.3-src`` writes to
``release-1/build/release-1.3/src``.

Sign-off run ``signoff-8`` (``make signoff-1`` from a clean checkout of
``a7e34ee``, ``runs/release-line-1.rst``) signed off the same DEF again:
its power figures of release 1.3 equal those of ``release-1.3`` to the
last digit, and the breakdown of its folder gives the same tables.

What ran
--------

.. code-block:: text

   make -f tests/power/power.mk duty duty-checks test-duty      # seed 1, 4 threads
   make -f tests/power/power.mk breakdown test-breakdown POWER_RUN=<sign-off folder of release-1.3>

The workload run takes 12 s in the simulator and the breakdown 3 s. The
workload saw 311,769 core clock edges, the same count as sign-off's
activity run, and passed:

.. code-block:: text

   [2483695000] 398 samples in 2006.0 us, 272 reads, fit 200.005 kS/s
   23 checks, 0 failed
   BENCH PASS
   power_duty: 82 groups from build/power/workload.log
   PASS

``scripts/power_breakdown.py`` classifies instances as sign-off does
(macros and pads by cell, then sign-off's sequential and clock groups,
the rest combinational) and stops unless each total is within 1% of
``report.json``. All five came out exact:

.. code-block:: text

   power_breakdown: sequential: 25.216 mW against sign-off's 25.216 mW (0.000%)
   power_breakdown: clock: 9.471 mW against sign-off's 9.471 mW (0.000%)
   power_breakdown: combinational: 6.816 mW against sign-off's 6.816 mW (0.000%)
   power_breakdown: macro: 1.052 mW against sign-off's 1.052 mW (0.000%)
   power_breakdown: pad: 58.130 mW against sign-off's 58.130 mW (0.000%)
   power_breakdown: 1596 clock cells traced, 0 not reached from a source
   power_breakdown: sg13g2_sdfrbpq_1: 4726 ungated flops, idle internal 3.864 uW, 49.2 fJ per output toggle
   power_breakdown: assignment: 123924 physical cells, 35450 by name, 6961 by connectivity,
     1574 clock cell by its sinks, 1095 spare cells, 80 pads
   power_breakdown: unassigned: 0 cells, 0.000 mW (0.00% of the core)
   power_breakdown: leaf buffers 6.222 mW for 4868 sinks, 1.278 uW a sink; a core clock gate draws 1.915 uW

Power by unit
-------------

Cells named ``u_core.u_*`` belong to that unit (35,450). Clock buffers
are shared out among the units of the sinks below them (1,574). The other
6,961 cells with synthesis or repair names take the unit that most of
their neighbours on nets of up to 40 pins belong to, repeated until
nothing changes. No powered cell stayed unassigned. The flop clock-pin
column is the flops' idle internal power (below) scaled by each flop's
own clock rate, and is part of the sequential column.

.. list-table:: Core power by unit, mW (run ``release-1.3``), the ten largest
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Sequential
     - Clock pins
     - Clock
     - Combinational
     - Macro
     - Total
   * - ``u_feedback_demod``
     - 1652
     - 11306
     - 11.092
     - 6.389
     - 2.904
     - 3.857
     - 0
     - 17.853
   * - ``u_interpolator``
     - 1128
     - 6994
     - 1.937
     - 1.659
     - 0.845
     - 1.068
     - 0
     - 3.850
   * - ``u_fwd_polar``
     - 552
     - 4994
     - 2.042
     - 2.134
     - 1.042
     - 0.147
     - 0
     - 3.231
   * - ``u_estimator``
     - 443
     - 3413
     - 1.732
     - 1.717
     - 0.850
     - 0.037
     - 0
     - 2.619
   * - ``u_polar_filter``
     - 489
     - 2904
     - 0.956
     - 0.741
     - 0.378
     - 0.713
     - 0
     - 2.046
   * - ``u_rf_synth``
     - 177
     - 1543
     - 1.024
     - 0.684
     - 0.391
     - 0.437
     - 0
     - 1.852
   * - ``u_reg_file``
     - 269
     - 2130
     - 1.133
     - 1.042
     - 0.478
     - 0.002
     - 0
     - 1.613
   * - ``u_precorrector``
     - 255
     - 1950
     - 1.012
     - 0.986
     - 0.437
     - 0.157
     - 0
     - 1.607
   * - ``u_capture``
     - 198
     - 915
     - 0.890
     - 0.768
     - 0.351
     - 0.075
     - 0
     - 1.316
   * - ``u_envelope_delay``
     - 203
     - 1825
     - 0.764
     - 0.744
     - 0.369
     - 0.109
     - 0
     - 1.242

The seven macro units (macro and collar) draw 0.43 to 0.59 mW each, the
BIST controller 0.31 mW, and the FIFOs, receivers, SPI slave, clock
control and output control 1.07 mW together. ``build/power/breakdown/units.tsv`` holds every
row, and its columns add up to the five totals above.

The feedback demodulator is 42% of the core. Its CIC integrators, CIC
combs and image filter are rings of registers that turn at every edge, so
they toggle data as well as clock: the unit's sequential power is 4.7 mW
above its clock pins.

Clock-pin share of the flops
----------------------------

A straight-line fit of each flop's internal power against its output
toggle rate, over the 4,726 ``sg13g2_sdfrbpq_1`` flops on the ungated
core tree, gives 3.864 uW at no output toggle and 49.2 fJ per output
toggle. The intercept is the clock pin's internal power at 100 MHz, since
a flop whose output holds still sees no data edge at its D pin either.
Scaled by each flop's clock rate from the activity, the clock pins draw
19.18 mW of the 25.22 mW sequential figure. The fit was not checked
against the Liberty's own clock-pin tables.

Clock trees
-----------

Each tree is traced from its source pad (or from the slot counter's bit
for the divided clocks) through sign-off's clock cells, taking a
test-mode clock mux's functional input only, down to flop and macro clock
pins. The five divided-clock buffers ahead of the envelope DAC clock's
definition are in sign-off's combinational group, and the table counts
them in their tree.

.. list-table:: Clock trees, mW (run ``release-1.3``)
   :header-rows: 1

   * - Tree
     - Clock cells
     - Sinks
     - Network
     - Flop clock pins
   * - ``clk_core``, ungated
     - 1088
     - 4853
     - 9.038
     - 18.750
   * - ``adc_dclk``
     - 21
     - 35
     - 0.108
     - 0.068
   * - ``bb_clk``
     - 45
     - 60
     - 0.098
     - 0.057
   * - RF DAC forward (``u_rfdac_clock_*``)
     - 4
     - 14
     - 0.065
     - 0.054
   * - ``spi_sclk``
     - 20
     - 93
     - 0.016
     - 0.029
   * - ``envdac_clk`` and ``adc_sclk``
     - 14
     - 12
     - 0.031
     - 0.006
   * - gate ``u_polar_filter.u_history_gate``
     - 56
     - 340
     - 0.066
     - 0.164
   * - gates ``u_interpolator.u_h1/h2/f_gate``
     - 116
     - 704
     - 0.013
     - 0.020
   * - 8 ADC FIFO word gates
     - 61
     - 120
     - 0.048
     - 0.032
   * - 16 link FIFO word gates
     - 169
     - 512
     - 0.003
     - 0.000

The ungated core tree is the whole clock figure in practice: 9.04 of
9.47 mW, with 18.75 mW more in the pins it drives. Its leaf buffers
(those that drive sinks) draw 6.22 mW for 4,868 sinks, 1.278 uW a sink,
which a closed gate above them saves. A core clock gate of the existing
kind (``sg13g2_slgcp_1``) draws 1.915 uW with its clock running.

Enable duties
-------------

``tests/power/duty_tb.sv`` runs the testbench and counts, at each edge of
a group's clock, whether the group's enable is true and whether the
group's value changed since the edge before. The enables are the OR of
every condition in the registers' next-state logic. A group of kind
*hold* keeps its value unless enabled, so a change with the enable low is
a fault of the enable, and ``scripts/power_duty.py`` fails on it. A group
of kind *pipeline* loads every edge today and its value between samples
is not used, so its changes outside the enable are expected. Duties are
the fraction of edges with the enable true.

.. list-table:: Duties on the workload, percent of the group's clock edges (run of seed 1)
   :header-rows: 1

   * - Groups
     - Flops
     - Duty
     - Value change
   * - Configuration registers, 12 gates (``CTRL`` to ``CAPTURE``)
     - 163
     - 0 to 0.006
     - 0 to 0.005
   * - ``SAMPLE_COUNT``, sticky status, request, data word
     - 89
     - 0.007 to 0.24
     - 0.001 to 0.23
   * - Interpolator accumulator, outputs, sums, lookahead
     - 162
     - 1.1 to 25
     - 0.7 to 21
   * - Rate loop error, integral, step (each)
     - 78
     - 12.5
     - 0 to 12.1
   * - Precorrector stages and table read registers
     - 241
     - 12.5 to 50
     - 0.04 to 39
   * - Envelope delay stages, gain and code
     - 150
     - 12.5 to 37.5
     - 5.6 to 37.5
   * - Polar converter stage, forward
     - 542
     - 12.5
     - --
   * - Polar converter stage, feedback
     - 542
     - 3.07
     - --
   * - Feedback front end (pop rate)
     - 61
     - 50
     - 49.5
   * - Decimator output, nominal rate
     - --
     - 6.14
     - --
   * - Reference delay counters, pair, word, dropped count
     - 117
     - 0.47 to 28.4
     - 0.47 to 13.3
   * - Bin accumulator control, sums, word
     - 154
     - 2.1 to 15.4
     - 0.47 to 11.8
   * - Update engine control, arithmetic, table words
     - 165
     - 1.0 to 15.1
     - 0.04 to 8.1
   * - Capture control, port A, read, read data
     - 198
     - 0 to 7.6
     - 0 to 92
   * - BIST controller and each of the 7 collars
     - 454
     - 0
     - 0
   * - SPI frame (``spi_sclk`` edges)
     - 41
     - 100
     - 100
   * - Link receiver shift (``bb_clk``)
     - 32
     - 12.8
     - 12.8
   * - CIC combs, image filter ring, both multipliers, envelope serial multiplier, RF path
     - 1072
     - 100
     - 93 to 100

``build/power/duty.tsv`` has all 82 groups. The decimator's output is
valid on 6.14% of edges, about 1 in 16, but the combs and the image filter
behind it are rings that turn at every edge, so a gate on that rate
cannot hold them as written. The feedback converter's stages see a new
pair on 3.07% of edges. The SPI clock runs only inside frames, so a gate
there saves nothing.

The workload runs no BIST, capture readback or host table access. The
``bist``, ``capture``, ``update`` and ``collisions`` tests ran through the
same counters (``make ... duty-checks``), and every hold group passed
there: on ``bist`` the controller was enabled on 164,080 of 226,358 edges
and ``CTRL`` changed only with its enable. Each enable is only as complete
as these five tests reach.

Both bad cases failed as they must. With the clear requests left out of
the bin accumulator's enable, ``bins_control changed 20 times with its
enable low`` on the workload. With the BIST start left out of ``CTRL``'s
enable, ``reg_ctrl changed 1 times with its enable low`` on ``bist``. The
breakdown's own bad case, a line of ``instances.tsv`` cut short, stopped
it with ``instances.tsv:1000: unparsed line``.

Pads by bank
------------

Banks are the die sides of the pads in the DEF, as the plan places them.
The load estimate is 1/2 C V\ :sup:`2` times the transition rate of the
port in the activity, with C = 8 pF and V = 3.3 V, for the 31 outputs.

.. list-table:: Pad power by bank, mW (run ``release-1.3``)
   :header-rows: 1

   * - Bank
     - Outputs
     - Output transitions per us
     - Load estimate
     - Switching
     - Internal
     - Total
   * - East, RF DAC
     - 15
     - 700
     - 30.493
     - 30.493
     - 18.148
     - 48.641
   * - South, ADC
     - 1
     - 100
     - 4.355
     - 4.359
     - 2.596
     - 6.955
   * - West, envelope DAC and baseband
     - 13
     - 35.8
     - 1.558
     - 1.559
     - 0.928
     - 2.487
   * - North, control
     - 2
     - 0.55
     - 0.024
     - 0.027
     - 0.020
     - 0.047

Sign-off's pad switching power is the board load exactly. The pads' own
internal power adds 0.595 times as much for each transition, and the 29
inputs draw 0.024 mW together. The forwarded 100 MHz RF DAC clock alone
is 13.9 mW (8.7 mW into its load) and the ADC sample clock 6.9 mW; the 14
RF data bits, at 0.01 to 0.64 transitions a cycle, make up the rest of
the east bank. All of it follows from the board load, the IO supply and
the DAC data, none of which release 2.0 changes.

What was not checked
--------------------

- The savings are estimates from this table, not a run: nothing was
  synthesized or laid out with gates.
- Glitch power is outside sign-off's figures (its activity run has no
  cell delays), so it is outside these too.
- The per-register ``value change`` column of the pipeline groups and the
  collars covers only the registers the counter samples (for example one
  bit of a collar's read register), not every flop of the group.
- The gate locations against the centres of their sinks were not measured
  in the DEF.
