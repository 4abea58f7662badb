Power recovery
==============

Release 2.0 keeps release 1.3's function, pinout, die and macro placement
and takes power out of the core with clock gates. Release 1.3 draws
100.686 mW on the workload at typical, of which the pads take 58.130 mW
and the core 42.556 mW (sign-off run ``release-1.3``). Nearly half of the
core is the clock pins of about 4,900 flops on the ungated core tree,
19.2 mW of a 25.2 mW sequential figure, and the ungated core tree that
drives them draws 9.0 mW of the 9.5 mW clock figure. Most of those flops take a new value on one edge in
8, 16 or 32, and the configuration, BIST and capture registers almost
never. ``runs/power-1.rst`` has the breakdown, the duties and how they
were measured. This document gives the gates, the rules they follow and
the targets that follow from them.

Clock gates
-----------

Every new gate is an instance of the ``clock_gate`` wrapper, like the 28
gates that release 1.3 already has. Its ``test_enable`` is ``scan_en``
and nothing else, so every chain shifts through open gates. In functional
mode and in BIST every gate follows its functional enable. A gate that
BIST forced open would load each gated register with its enabled value on
every edge, so that the configuration registers would take the last SPI
word. The BIST controller's gate and the collars' gates open on their own
enables, which are true for the whole BIST run.

The enable of a gate is the OR of every condition under which any of its
registers can change, read from the registers' next-state logic. The
table lists them by measure. Duties are the percentage of core clock
edges with the enable true on the workload, from ``build/power/duty.tsv``.

.. list-table:: Gates and their enables
   :header-rows: 1

   * - Measure
     - Gate (registers)
     - Enable
     - Duty, %
   * - M1
     - One per configuration register: ``CTRL``, ``SOFT_RESET``,
       ``IRQ_ENABLE``, ``RATE_STEP``, ``RATE_LOOP``, ``CARRIER_W``,
       ``FB_PHASE``, ``ENV_DELAY``, ``RAMP_STEP``, ``LOOP_DELAY``,
       ``EST_CFG``, ``CAPTURE`` selects
     - The register's write decode, and for ``CTRL`` also ``bist_start``,
       which clears ``cfg_correct_en``
     - 0 to 0.006
   * - M1
     - ``sample_count``, sticky status bits, held request, ``data_word``
     - Write or ``sts_sample_taken``; ``STATUS`` write or any set
       source; ``start``; ``start`` or a finished read or window
       acknowledge
     - 0.007 to 0.24
   * - M2
     - Interpolator ``acc``, ``ahead``, sums, outputs
     - ``slot_start``; the lookahead loads; ``load_i``, ``add_i``,
       ``add_q``; ``at[0]`` or ``at[1]``
     - 1.1 to 25
   * - M2
     - Rate loop ``error``, ``integ``, ``step_now``, and ``shifted`` with
       ``sum``
     - ``update``, ``stage[1]``, ``stage[3]``, and ``stage[2:0]``
     - 12.5 each, 37.5
   * - M2
     - Phase unwrap and polar filter outputs
     - Input valid; ``step[6]`` and ``step[10]``
     - 12.5, 25
   * - M3
     - Precorrector sample, address, ``entry_low``, ``product``, ``gain``,
       ``correction``, ``partial``, outputs
     - ``in_valid``; ``in_valid`` or ``stage[1]``; ``stage[3]``;
       ``stage[7:4]``; ``stage[5]``, ``stage[6]``, ``stage[7]``,
       ``stage[8]``
     - 12.5 to 50
   * - M3
     - Envelope delay sample, address, write pointer, taps, gain and code,
       multiplicand
     - ``in_valid``; with ``stage[2:1]``; ``stage[3]`` or BIST;
       ``stage[3]``, ``stage[4]``; ``slot_start`` or ``hard_mute``;
       ``slot_start``
     - 12.5 to 37.5
   * - M3, M5, M6, M7
     - Registers behind a macro output: ``table0_data``, ``table1_data``,
       ``read_data``, ``reference_word``, the bin ``word``, the engine's
       table words, the capture read data
     - A read of that macro on the edge before, or BIST
     - 0 to 25
   * - M4
     - Each register stage of both polar converters (10 a converter)
     - The stage's input valid: the fold on the input valid, pair ``k``
       on ``valid[k]``
     - 12.5 forward, 3.07 feedback
   * - M5
     - Feedback front end (``nco``, ``angle``, ``raw_sample``)
     - ``fifo_rd``
     - 50
   * - M5
     - Reference delay counters, pair registers, dropped count
     - Estimation off, ``ref_valid``, ``fb_valid`` or ``swap_done``;
       ``accept``; ``update_start`` or a counted drop
     - 0.47 to 28
   * - M6
     - Bin accumulator control (state, job, clear, sweep, result bin)
     - BIST, state not ``IDLE``, a clear request or pending clear, a
       sample, a host or engine request, ``quick_ack``
     - 15.4
   * - M6
     - Bin sums
     - ``hit_take`` or ``load_take``
     - 2.1
   * - M6
     - Update engine control, serial arithmetic
     - BIST, state not ``IDLE``, ``cmd_update``, ``cmd_fill``,
       ``update_done`` or ``bin`` not 0; a start or ``busy``
     - 15.1, 1.0
   * - M7
     - Capture control, port A registers, read pipeline
     - BIST, ``cmd_arm``, ``ref_write`` or ``fb_write``; a write or
       either ``men`` register; BIST, ``cap_req``, ``reading`` or any
       read pipeline stage
     - 3.9, 7.6, 0
   * - M8
     - BIST controller
     - ``start``, ``active`` or ``done_pulse``
     - 0
   * - M8
     - Each of the seven collars
     - ``mb_mode``, any ``ahead``, ``enabled`` or ``behind`` bit,
       ``read_issued``, ``compare_valid`` or ``mb_fail``
     - 0
   * - M9
     - SPI request words, link receiver shift, FIFO read pointers
     - Their load conditions, each on its own clock
     - 0.2 to 50

The capture gate must not close on ``armed`` alone. ``armed`` stays high
after a capture, and a gate on it would also stop the read pipeline and
hang every later SPI frame. In the same way the BIST controller needs
``start`` in its enable, since ``active`` is still low when the start
pulse arrives, and ``done_pulse``, or the pulse stays high and sweeps the
bins for ever.

The enables also follow these rules:

- A valid or strobe bit that clears itself (a stage's ``valid``, the
  precorrector's and filters' output strobes) stays outside its stage's
  gate, or is enabled on its own set term ORed with the one that clears
  it. Behind a gate on the set term alone it would stay high and repeat
  its sample on every edge.
- Every hardware term that sets or clears a bit of a configuration
  register joins that register's enable beside the write decode: the
  BIST start that clears ``cfg_correct_en``, the swap request held while
  an update or fill runs and the active table and swap pending state it
  changes, and any command bit that clears itself.
- The link and feedback soft resets reach their domains through the
  reset synchronizers, as ``rst_n`` does, so they clear a gated register
  asynchronously and need no enable term. Every gated register keeps its
  asynchronous reset, and a new flop that registers an enable a cycle
  ahead is reset too, so no gate latch is unknown after reset.
- No synchronizer is gated: the reset synchronizers, the SPI toggle
  synchronizers, the FIFO Gray pointer synchronizers and the mute and
  fault pin synchronizer stay on their free clocks.
- ``raw_sample`` already holds between pops (its next state is its own
  value unless ``fifo_rd``), and the mixer's zero between items comes
  from its own ``keep`` strobe, which stays ungated.

What stays clocked every cycle
------------------------------

- The RF path: the carrier NCO accumulator, the phase ramp, the sine
  lookup and the RF DAC output registers, as the requirements ask for
  the NCO. No gate goes into the RF DAC bank's tree.
- The interpolator's and the polar filter's shared multipliers and the
  envelope delay's serial multiplier, which work on every edge of the
  slot.
- The feedback quadrature mixer and the CIC integrators, at the ADC pop
  rate. The mixer must give zero between items, because the first
  integrator adds its output on every edge.
- The CIC combs and the image filter ring. They are rings that turn at
  every edge, so a gate on the decimated rate (1 in 16) would break them
  as written.
- The link and ADC FIFO words keep their own gates on ``bb_clk`` and
  ``adc_dclk``, as in release 1.3.
- The SPI slave's frame logic: ``spi_sclk`` runs only inside frames, so a
  gate there saves nothing.
- The macros' clocks, whose own power is 1.05 mW and whose clock pins
  feed BIST at speed.

Exact and inexact conversions
-----------------------------

Replacing a hold multiplexer by a gate is exact only where the register's
old next state, with the enable low, was its own value. That holds for
every group of kind *hold* in ``build/power/duty.tsv``: on the workload,
``bist``, ``capture``, ``update`` and ``collisions`` tests none of them
changed with its enable low. The registers behind a macro output load
every edge today, but the output holds between reads in the kit's model,
and on the workload none changed outside its enable either. That hold is
checked against the macro's datasheet, which is installed with the kit
(see Macro read data below).

The pipeline groups are not exact. The polar converter stages, the
precorrector's product, the rate loop's shifted and sum registers, the
capture port A address and data and the collars' read data load on every
edge today, and with a gate they keep their last sample instead. This is
safe only because every reader takes them qualified by a valid, a
``men`` or BIST's compare strobe, which the lockstep comparison of
release 1.3's and release 2.0's RTL must show at every output pin and
every SPI read word. M4 is the largest measure of this kind, so the
targets below hold without it.

Macro read data
---------------

The registers behind a macro output (``table0_data``, ``table1_data``,
the envelope delay's ``read_data``, ``reference_word``, the bin ``word``,
the engine's ``table_word0`` and ``table_word1``, and the capture's
``ref_dout`` and ``fb_dout``) load on every edge in release 1.3. Gated on a
read of their macro on the edge before, or BIST, they take the read data
on the edge after each read and then keep it themselves. The gated design
therefore needs only the one-cycle read access that every datasheet states.
The conversion is exact, so that each register holds what release 1.3's
holds on every edge, only where the macro output itself holds between
reads.

The kit's datasheets of the five macros (RM_IHPSG13_2P_512x32_c2_bm_bist,
RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist,
RM_IHPSG13_1P_256x16_c2_bm_bist and RM_IHPSG13_2P_1024x32_c2_bm_bist)
were read in their sections Introduction, Macro Interface Signal List,
Operation Tables and Timing Diagrams. The three single-port datasheets
have the same Timing Diagrams section, and each two-port datasheet draws
both of its ports as the single-port one draws port A. The timing diagram
runs a write, a read, a write-through and a no-operation cycle, in which
``A_MEN`` is low. ``A_DOUT`` is drawn as 'X' until the read, then as
``MEMORY(A_ADDR2)``, then as the written word ``A_D3`` after the
write-through, and it stays ``A_D3`` to the end of the no-operation cycle.
The section also states: "All timings are identical for BIST mode."

The kit's behavioural models (``SRAM_1P_behavioral_bm_bist`` and
``SRAM_2P_behavioral_bm_bist``, the ideal two-port model, which the
testbench's macro models wrap) keep the output in one register per port. It is written
only at a rising edge of the port's clock with memory enable and read
enable high: the word read, or on a write-through the merged word. The
BIST and functional inputs are multiplexed by ``A_BIST_EN`` in front of
that register, so both modes share it.

.. list-table:: Macro output between reads
   :header-rows: 1
   :widths: 16 30 27 27

   * - Case
     - Datasheet says
     - Model does
     - You may rely on it
   * - (a) Memory disabled between reads
     - Drawn: ``A_DOUT`` keeps ``A_D3`` through the no-operation cycle with
       ``A_MEN`` low (Timing Diagrams). The signal list says only that
       with ``A_MEN`` disabled "the memory is deactivated" and that
       ``A_DOUT`` has "no high impedance function". One idle cycle is drawn,
       and no limit is stated.
     - Holds for any number of cycles.
     - Yes. Datasheet and model agree.
   * - (b) Plain write, no read, on the same port
     - Not shown. The write is the diagram's first cycle, and ``A_DOUT``
       is 'X' both before and after its edge (Timing Diagrams). The
       Operation Tables list write and write-through as separate
       operations, and only the write-through is drawn changing
       ``A_DOUT``.
     - Holds. A write with ``A_REN`` low leaves the output register alone.
     - No. The model holds, but the datasheet does not say so.
   * - (b) Write on the other port of a two-port macro
     - As (d).
     - Holds.
     - As (d).
   * - (c) Around a change of ``A_BIST_EN``
     - "One cycle before and after A_BIST_EN changes no read, write, or
       write-through operation is allowed." and "Set A_MEN and A_BIST_MEN
       to 0." (Operation Tables). Nothing is said of ``A_DOUT`` at the
       change. It is one output for both modes, so a BIST read replaces
       the functional read data.
     - Holds across the change while both enables are low, because the
       output register is shared and is written only by a read. After
       BIST it holds the last BIST read.
     - No, not for data read before BIST. The BIST term of the enables
       loads the registers on every BIST edge, and the first functional
       read after BIST loads them again.
   * - (d) Two-port macro, port B while port A writes
     - "Both ports operate independly from each other, there is no
       conflict handling included." (Introduction). Each port is drawn
       alone. Nothing is said of one port's output during the other
       port's write, and a read and a write of one word at the same edge
       are left undefined.
     - ``B_DOUT`` changes only on a port B read or write-through. A port
       A write leaves it alone, also at the same word and edge, because
       the ideal model has no collisions.
     - Yes for different words, by the stated independence. No for a
       port B read of the word that port A writes at the same edge. The
       capture already holds such a read off for a cycle, and the table
       port A never writes.

Where you may not rely on the macro output, these registers stay pipeline
groups as the duty bench counts them, and not exact conversions. The gated
registers need neither (a) nor (b), because each keeps the word that it
took on the edge after its read. Release 1.3 relies on both.
``table0_data`` and ``table1_data`` load again while the port is idle
after the second table read, and ``entry_high`` is still used in
``stage[5]``, which is case (a). ``reference_word`` loads on every edge
while a paired sample waits in ``sample_held`` for the bin accumulator,
and the reference delay memory can be written in that time, which is case
(b). The two releases would differ there only if the macro output changed
after a plain write. The kit's model holds, so no simulation with it can
show such a difference.

Gating-check timing
-------------------

The gate's latch closes at the rising edge, and the gate sits higher in
the tree than its flops, so its clock arrives early. At the slow corner
its enable has less than a cycle. Enables that come from a flop through a
little logic meet that: ``slot_start``, the stage and valid shift
registers, the write decodes from ``held_addr``, ``start`` and the
``fifo_rd`` parity. Enables that go through deep logic are computed one
cycle ahead from the same next-state terms and registered: the bin
accumulator's sample and hit compare, the update engine's arithmetic
``busy``, the reference delay's ``accept`` and the capture write terms.
Each registered enable must equal the combinational enable it replaces
on every cycle, stalls and arbitration included. An assertion beside it
in the RTL checks that in every simulation of the RTL, the bench runs and
the lockstep comparison included.

The BIST terms of the enables, and the enables of the BIST controller and
collars, must be timed too. The ``bist`` constraints therefore hold only
``scan_en`` and ``test_mode`` by case analysis and put no constant on a
gate's enable or test enable, so the gating checks of every gate are
timed in ``func`` and ``bist`` at both corners. In ``shift`` every gate
is open through its test enable.

Clock tree
----------

The tree is built for the gated structure. Each gate is placed near the
centre of its sinks, so that only the leaf buffers below it switch with
it, and the gated subtrees are balanced against the ungated sinks. The
RF DAC bank's tree and its forwarded clock stay as they are, and no gate
enters them. A leaf keeps at most eight sinks, the cells' fanout limit.
The skew limits of the scan links and the hold budget into the macros
were derived for the ungated tree, so they are derived again from the
gated layout, with the gated sinks reported as a group of their own at
both corners, and any shift-mode hold miss at the fast corner is mended
by delay cells, counted against release 1.3's. A gate adds no register
stage, so the phase latency must stay 13 cycles, which the latency check
measures on the RTL and both netlists.

Savings
-------

A closed gate saves its flops' clock-pin power and their share of the leaf
buffers. From run ``release-1.3``, a flop's idle internal power is
3.864 uW for the scan flop ``sg13g2_sdfrbpq_1`` and 4.056 uW for its
double-drive twin (a fit of internal power against output toggle rate
over the ungated flops of each cell), the leaf buffers cost 1.278 uW a
sink, and a gate draws 1.915 uW with its clock running. The saving of a group of ``n`` flops with
duty ``d`` behind ``g`` gates is therefore

   ``(1 - d) x n x (3.864 + 1.278) uW - g x 1.915 uW``

with each flop's clock-pin power scaled to its own clock rate.
``build/power/breakdown/measures.tsv`` adds them up. The upper tree above
the gates and the removed hold multiplexers are left out, which makes
the estimate low. Other terms are left out that make it high: the enable
logic and its registered copies, delay buffers that balance gated
branches against ungated ones, and leaves split where gated and ungated
sinks shared a buffer. The estimate is therefore checked on a trial
layout of the gated netlist, with the same breakdown, before the targets
are held in sign-off.

.. list-table:: Measures and estimated savings, mW (from run ``release-1.3``)
   :header-rows: 1

   * - Measure
     - Flops
     - Gates
     - Sequential
     - Clock
     - Saving
     - Risk
   * - M1 register file
     - 252
     - 16
     - 0.976
     - 0.291
     - 1.267
     - Low. ``CTRL`` needs its BIST term.
   * - M2 forward path at the slot rate
     - 377
     - 12
     - 1.208
     - 0.376
     - 1.584
     - Low
   * - M3 envelope path
     - 391
     - 17
     - 1.239
     - 0.377
     - 1.616
     - Low. Macro output hold to be confirmed.
   * - M4 polar converter stages
     - 1084
     - 20
     - 3.868
     - 1.239
     - 5.107
     - Medium. Not exact, readers must qualify.
   * - M5 feedback front end and reference delay
     - 178
     - 5
     - 0.534
     - 0.166
     - 0.701
     - Low
   * - M6 bin accumulator and update engine
     - 319
     - 6
     - 1.173
     - 0.376
     - 1.549
     - Medium. Deep enables, registered a cycle ahead.
   * - M7 capture
     - 198
     - 4
     - 0.739
     - 0.236
     - 0.975
     - Medium. Read pipeline must stay in the enable.
   * - M8 BIST controller and collars
     - 454
     - 8
     - 1.757
     - 0.565
     - 2.322
     - Low. Enables cover the whole BIST run.
   * - M9 interfaces
     - 100
     - 4
     - 0.096
     - 0.025
     - 0.121
     - Low
   * - Total
     - 3353
     - 92
     - 11.590
     - 3.652
     - 15.242
     -

A further 2.8 mW could come from rewriting the image filter ring and the
CIC combs as addressed registers written once per sample (568 flops at
5.14 uW). That changes their structure rather than their clocking, so it
is not counted below.

Targets
-------

Release 2.0's targets are at typical, on the workload, at 100 MHz, with
every limit of release 1.3 kept, and are measured as sign-off measures
release 1.3: core power is ``power_mw - pad_power_mw``.

.. list-table:: Targets for release 2.0, mW
   :header-rows: 1

   * - Figure
     - Release 1.3 (``release-1.3``)
     - Estimate, all measures
     - Estimate without M4
     - Target
     - Share of the estimated saving needed
   * - Core power
     - 42.556
     - 27.314
     - 32.421
     - 32.5
     - 66%
   * - Clock power
     - 9.471
     - 5.819
     - 7.058
     - 7.5
     - 54%
   * - Sequential power
     - 25.216
     - 13.626
     - 17.494
     - 17.5
     - 67%

Each target is the estimate without M4, rounded up to the next 0.5 mW.
The margin is therefore M4's whole saving plus the rounding: you meet the
targets with 54% to 67% of the estimated saving, or with every measure
but the polar converter stages. Of the estimated 15.24 mW, 5.85 mW come
from exact conversions (groups that hold their value today) and 9.39 mW
from pipeline groups, 5.11 of them in M4, whose readers must qualify
them. Combinational and macro power are assumed unchanged. Pad power
stays at 58.1 mW, set by the board's 8 pF, the 3.3 V IO supply and the
DAC data rates.

Sign-off reports all three figures of the workload at typical:
``power_mw`` and ``pad_power_mw`` give core power, and
``clock_power_mw`` and ``sequential_power_mw`` are its own groups, in
which the clock gate cells count as clock. The targets go into the
mainline's sign-off configuration as goals, beside the locked limits,
which stay as they are, so the release line is never held to them.

Results
-------

The gated layout of release 2.0 meets every target with margin. It draws
79.16 mW at typical on the workload, against release 1.3's 100.69 mW
(run ``trial-2.0``, ``runs/power-2.rst``; the clean rebuild of the
release run gave the same final DEF).

.. list-table:: Release 2.0 against its targets, mW
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Estimate, all measures
     - Release 2.0
     - Target
   * - Core power
     - 42.556
     - 27.314
     - 22.470
     - 32.5
   * - Clock power
     - 9.471
     - 5.819
     - 5.450
     - 7.5
   * - Sequential power
     - 25.216
     - 13.626
     - 11.987
     - 17.5

The layout saved more than the estimate for three reasons found in the
breakdown. The tree above the gates shrank from 1,088 to 464 buffers with
its sinks (9.04 to 4.27 mW), which the estimate left out. Combinational
power fell by 2.34 mW and macro power by 0.49 mW, which the estimate held
unchanged. Against these, the 1,412 buffers of the gated subtrees draw
0.98 mW. Pad power fell by 1.44 mW, which ``power_mw - pad_power_mw``
keeps out of the core figure.

Release 2.2's layout (``signoff-12``, ``runs/release-2.2.rst``) draws
80.51 mW: core 23.82 mW, clock 6.78 mW and sequential 12.01 mW, inside
the targets. The clock power is 1.33 mW above release 2.0's, with the
tree built to a tighter skew bound and 472 trim buffers on its leaves
(87 in release 2.1, 6.14 mW).

Every measure's flops lost 70 to 100% of their clock-pin power. The exact
conversions were proved on release 1.3's RTL (``make hold-proofs``: 55 of
55 hold groups, two of them from reset with an invariant), and the
lockstep comparison of release 1.3's RTL and release 2.0's (``make
lockstep``: the twelve bench runs and ten scenarios) found no difference
at any pin or SPI read word, so the inexact pipeline groups are read only
where they are qualified.
