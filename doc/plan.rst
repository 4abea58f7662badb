Argentite-EXC specification
===========================

Argentite-EXC is the digital exciter of a solid-state medium-wave
transmitter carrying hybrid IBOC or DRM, one chip per transmitter. It takes
complex baseband (16-bit I and Q, up to 200 kS/s) from a source-synchronous
serial link, converts it to envelope and phase at 12.5 MS/s, corrects both
by a table indexed by magnitude, and drives a 14-bit RF DAC with one sample
per 100 MHz cycle and a 12-bit envelope DAC with one sample every 8 cycles.
A feedback receiver demodulates the transmitter output from a 50 MS/s ADC.
An estimator compares it with the delayed reference, sums the amplitude and
phase error per magnitude bin, and writes a corrected table into a shadow
copy, which you swap in over SPI. Registers, capture readback and BIST
results are read over SPI.

The chip is one flat level, ``argentite_chip``: 80 pads around the core
``argentite_core``, in IHP SG13G2, with seven SRAM macros, memory BIST and
six scan chains. What you see at the pins and registers is specified in
:doc:`interface`. Each unit's arithmetic is specified in its own section
under ``doc/units``.

Data flow
---------

.. code-block:: text

   bb_clk domain          clk_core (100 MHz), one forward sample per 8-cycle slot
   link_rx -> FIFO -> interpolator -> rect_to_polar -> phase_unwrap -> polar_filter
                                                                          |
                     +--------------------- reference ---------------------+
                     |                                                     v
                 estimator <- feedback_demod <- FIFO <- adc_capture   precorrector
                     |             (adc_dclk domain)                   |        |
                     +--> shadow table (u_table0 / u_table1) ------>   |        |
                                                               envelope_delay  rf_synth
                                                                   |             |
                                                            envdac (clk_env)   rfdac

The forward chain runs on a sample slot of 8 ``clk_core`` cycles that comes
from the same counter as ``clk_env``. Every forward unit passes one sample
per slot with a valid strobe; the RF synthesizer interpolates the phase over
the slot and emits a sample every cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit (module)
     - Job
     - Rate
     - Planned cells
   * - ``spi_slave``, ``reg_file``
     - SPI frames, register map, memory windows
     - 10 MHz and core
     - 2,400
   * - ``link_rx``, ``async_fifo``
     - frame, I and Q deserializer, 16-deep FIFO to the core
     - 24.576 MHz
     - 1,300
   * - ``interpolator``
     - two half-band x2 stages, cubic Farrow resampler to 12.5 MS/s,
       rate-tracking loop on FIFO fill
     - 12.5 MS/s
     - 4,600
   * - ``rect_to_polar`` (forward), ``phase_unwrap``
     - pipelined vectoring CORDIC of ``RECT_TO_POLAR_STAGES`` stages, phase
       unwrapped to 24 bits
     - 12.5 MS/s
     - 4,000
   * - ``polar_filter``
     - low-pass FIR on magnitude and unwrapped phase, magnitude clamp
     - 12.5 MS/s
     - 2,800
   * - ``precorrector``
     - table lookup by magnitude with interpolation, gain and phase applied,
       table swap
     - 12.5 MS/s
     - 2,200
   * - ``envelope_delay``
     - integer plus fractional envelope delay, mute ramp
     - 12.5 MS/s
     - 1,000
   * - ``rf_synth``
     - phase ramp over the slot, carrier NCO, sine, 14-bit output
     - 100 MS/s
     - 2,600
   * - ``adc_capture``, ``async_fifo``
     - ADC input registers, 8-deep FIFO to the core
     - 50 MHz
     - 400
   * - ``feedback_demod``
     - NCO at 2W per ADC sample, mixer, CIC by 16, image-reject FIR, second
       ``rect_to_polar``
     - 3.125 MS/s out
     - 7,700
   * - ``estimator``
     - reference delay, bin accumulator with result forwarding, table
       update engine
     - 3.125 MS/s
     - 2,900
   * - ``capture``
     - reference and feedback capture buffers
     - up to 50 MS/s
     - 500
   * - ``mbist_ctrl``, ``mbist_collar``
     - March C- on every macro port
     - 100 MHz
     - 1,400
   * - ``clock_control``, ``output_control``, synchronizers
     - dividers, clock muxes, reset synchronizers, mute, fault, interrupt
     -
     - 400

The planned cells summed to about 34,200 at 16 CORDIC stages, against the
mission's 31,000. ``RECT_TO_POLAR_STAGES`` sets both converters (accepted
range 13 to 18, about one bit of phase per stage). The first full
synthesis (run ``synth-1``) counted 39,184 cells at 16 stages, and a stage
turned out to cost about 190 cells in each converter. The stage count is
therefore set to 13, the nearest the range allows, which gives 38,079
cells (run ``synth-2``). The planned size is corrected to 38,100 cells.
Nothing was padded or cut to reach it. With the two terms that ``9fa1ae9``
restored and the flow platform's cell Liberty, synthesis gives 37,485
cells (run ``signoff-3``). The largest differences from the
table above are the feedback demodulator (10,394 with its image-reject
filter), the interpolator (6,401) and the forward converter (4,795).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Logic
   * - ``clk_core``
     - pad ``clk_core``
     - 10 ns, 40 ns in ``shift``
     - everything not listed below, every SRAM and BIST clock pin
   * - ``clk_env``
     - ``clk_core`` divided by 8 in ``clock_control``
     - 80 ns
     - envelope DAC output registers only
   * - ``envdac_clk``
     - ``clk_env`` forwarded to its pad
     - 80 ns
     - generated clock on the output port
   * - ``rfdac_clk``
     - ``clk_core`` forwarded in phase to its pad
     - 10 ns
     - generated clock on the output port
   * - ``adc_sclk``
     - ``clk_core`` divided by 2 to its pad
     - 20 ns
     - ADC sample clock, no data relative to it
   * - ``adc_dclk``
     - pad, asynchronous
     - 20 ns
     - ADC input registers, write side of the ADC FIFO
   * - ``bb_clk``
     - pad, asynchronous
     - 40.69 ns
     - link deserializer, write side of the link FIFO
   * - ``spi_sclk``
     - pad, asynchronous
     - 100 ns
     - SPI shift register and bit counter

The chip has three timing modes: ``func``, ``shift`` (scan shift at
25 MHz) and ``bist`` (memory BIST at 100 MHz). ``bist`` uses the functional
constraints with case analysis that enables the BIST path, and both are held
to the same port budgets. With ``test_mode`` high, clock muxes put every
domain on ``clk_core`` and bypass both dividers, so scan has a single clock.
All logic is rising-edge. Setup is closed at the slow corner (1.08 V,
125 C), hold at the slow and fast corners, with 0.3 ns setup and 50 ps
hold uncertainty and 5% on-chip variation.

Clock skew
~~~~~~~~~~

The clock tree balances every register of a clock, with two groups of
sinks apart. The divider register of ``clk_env`` (``slot[2]`` in
``clock_control``) drives that clock's branch, so the tree builder clocks
it early by the branch's delay. The 14 RF DAC output registers hang on
their own trunk with the forwarded clock's buffer, placed for the data
window at the pins. ``make clock-report`` lists both groups with their
arrival and bounds the skew among the other registers of each clock.

The shortest paths between registers are the scan links from one flop's
``Q`` to the next flop's ``SCD``, with no logic between. Such a link meets
hold without a delay cell while the skew, with the derates on the part of
the tree that the two registers do not share, stays within its clock to
output time plus its hold time, less the hold uncertainty. The derates
take 10% of the unshared tree, which is at most the latest arrival less
the arrival behind the root buffer. The figures are from the layout of
run ``timing-4``:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
   * - Clock to output on a scan link, early derate
     - 0.316
     - 0.137
   * - Hold time of ``SCD``
     - -0.235
     - -0.096
   * - Margin of a direct link, less 0.05 of uncertainty
     - 0.50
     - 0.18
   * - Latest arrival less the arrival behind the root buffer
     - 2.34 - 0.57
     - 0.97 - 0.19
   * - Derates, 10% of that
     - 0.18
     - 0.08
   * - Skew limit
     - 0.30
     - 0.10

At slow the limit also bounds what skew can take from a setup path, 3% of
the period. The same run measured 0.142 ns at slow and 0.071 ns at fast
on ``clk_core`` (5,899 registers), with the divider 0.47 ns and 0.18 ns
ahead of them.

Clock gates
~~~~~~~~~~~

Release 2.2 clocks most of the core through 125 gates, each an instance of
the ``clock_gate`` wrapper (the kit's ``sg13g2_slgcp_1``): 28 carried over
from release 1.3, 95 added in release 2.0 by the measures of :doc:`power`,
and two in the capture unit that give the counts and the read address
gates of their own, since they sit below ``u_bins`` and the rest of their
groups above it. Every
gate's test enable is ``scan_en`` alone, so every chain shifts through open
gates, and in ``func`` and ``bist`` each follows its functional enable.
The RF path, the shared multipliers, the feedback mixer and CIC, the image
filter ring, the synchronizers and the macros' clock pins stay on the
free tree.

The tree is built for the gates. Before it is built, each gate is moved
to the centre of the registers it clocks and held there through the tree
stage, so that only the leaf buffers below it switch with it. The tree
builder then balances the gated subtrees against the free sinks, with
leaves of at most eight sinks. The RF DAC bank's trunk and the forwarded
clock take no gate. ``make clock-report`` lists every gate with its sinks,
their arrivals and its distance from their centre, beyond any macro or
blockage that the centre falls in, and fails a gate more than 30 um off.
It also reports the gated sinks of each clock as a group of their own
against the clock's whole range. ``make gating-report`` gives the enable
setup slack of every gate in ``func`` and ``bist`` at slow. The figures of
the gated layout are in ``runs/power-2.rst`` and the records of releases
2.0 to 2.2 in ``runs/``.

The tree builder balances at the slow corner, but the fast limit binds
harder. At the fast corner the cells speed up more than the wires, so the
gated subtrees come late. The skew trim stage (``flow/eco_skew.tcl``) runs
on the routed chip before hold repair. It puts a buffer in front of each
leaf buffer whose registers reach the fast corner's latest arrival more
than 0.080 ns early, or behind a clock gate that drives such registers
directly, where the leaf drives nothing else of the tree. In release 2.2
that leaves the fast skew 0.003 ns inside its limit (``runs/skew-1.rst``,
``runs/release-2.2.rst``).

The skew limits above hold for the gated tree. With release 2.0's
figures the unshared tree is 2.27 - 0.57 ns at slow and 0.96 - 0.19 ns at
fast, which leaves the derates and the limits as they were.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Ports
   * - ``u_table0``, ``u_table1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - active and shadow correction tables, gain [31:16], phase [15:0]
     - A: precorrector reads (active only); B: estimator and SPI
   * - ``u_bins``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - per bin: count [63:52], amplitude sum [51:26], phase sum [25:0]
     - accumulator, update engine, SPI, clear
   * - ``u_refdelay``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - reference magnitude and phase at 3.125 MS/s
     - one write per 32 cycles, one read per feedback sample
   * - ``u_envdelay``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - envelope delay line
     - two reads and one write per slot
   * - ``u_capref``, ``u_capfb``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - reference and feedback capture
     - A: capture writes up to 50 MS/s; B: SPI readback

Every macro sits behind a wrapper (``sram_*``) that ties A_DLY and B_DLY to
1, sets the bit masks, and holds the macro's BIST collar. Read access is 6.4
to 7.6 ns at the slow corner, so read data goes straight into a register
placed at the macro's pin edge, with no logic between.

Memories power up with random contents, and nothing read from one reaches
a DAC output before it is written. The precorrector applies unity gain and
zero phase until you enable correction on a loaded table. ``u_bins`` is
cleared by hardware after reset, after BIST and on every table swap. The
estimator and the envelope output wait until their delay memory has been
filled once.

The table swap takes effect at a slot boundary, so both reads for one
sample come from the same table. A swap requested while an update or fill
runs is held until it ends. On a swap the bins are cleared without
write-back and accumulation resumes after the loop delay, so errors
measured with the old table are never applied to the new one.

The bin accumulator is the histogram update with result forwarding
("Untersuchungen zu Spezialhardware für ausgewählte Algorithmen der
Bildverarbeitung", section 6). Successive feedback samples mostly fall in
the same bin, so the current bin's sums are held in a result register with
a valid bit. A sample whose bin equals the previous one's takes its operand
from that register; on a change of bin the register is written back and the
new bin read. Any other access to ``u_bins`` first writes back and
invalidates the register. Bins are centred on table entries (bin =
min((magnitude + 64) >> 7, 511)), so the error of bin k belongs to entry k
alone.

Phase latency
-------------

Phase latency is counted from the edge at which the precorrector's phase
output register takes a sample to the edge at which the RF DAC output
registers first present a sample with that phase fully applied. The
budget is 14 cycles: ramp complete at 8, carrier add 9, fold and coarse
table 10, fine correction 11, format 12, output register 13, one spare. The
transmitter's envelope path lags by as little as 150 ns and the envelope
delay can only add delay, so this bound is a requirement. The test in
``tests/latency`` measures it on RTL and on netlists.

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``bb_clk`` to ``clk_core``
     - 16-deep FIFO, Gray pointers, two-flop synchronizers
   * - ``adc_dclk`` to ``clk_core``
     - 8-deep FIFO, Gray pointers. Feedback samples pair with the reference
       by count, so FIFO latency does not matter.
   * - ``spi_sclk`` and ``clk_core``
     - toggle request and acknowledge through synchronizers, data held
       stable while the toggle travels
   * - ``rst_n``, ``tx_mute``, ``pa_fault``
     - a reset synchronizer per domain, two-flop synchronizers

``rst_n`` resets every domain, asserted asynchronously and released
synchronously. The link and feedback soft resets each reset both sides of
their FIFO (the read side through a core-side synchronizer of the same
request) and restart the rate loop or the sample counts. The SPI frame
logic is reset by ``rst_n`` or by ``spi_cs_n`` high. The request toggle and
the held words are reset by ``rst_n`` only, so a frame whose ``spi_cs_n``
rises right after the last edge is kept, and a frame cut short writes
nothing. :doc:`interface` states what each reset alone does.

Test
----

Six scan chains of nearly equal length are stitched by location after
global placement. Scan inputs share ``adc_data[5:0]`` and scan outputs
``envdac_data[5:0]``, and ``scan_en`` gets a buffer tree. The RF DAC bank
carries no scan mux. No chain ends on a synchronizer's first stage.

Memory BIST tests all seven macros in parallel at 100 MHz through their
BIST ports: March C- (10N) on port A, then on port B of the two-port
macros. The 1024-word macros set the time, 20,480 cycles plus mode changes,
within the limit of 25,000. The controller sends a narrow address and
pattern bus, and each collar expands data and compares locally, so only a
few nets cross the routing channels. Each collar holds MEN and BIST_MEN low
for one cycle either side of every BIST_EN change, as the macro datasheet
requires. Starting BIST mutes both outputs, turns correction off and stops
the estimator, capture and table reads first. BIST also stops the
interpolator and the demodulator. A source that keeps sending fills the
link FIFO, which keeps its first 16 words and sets ``STATUS`` [1], and the
chain resumes with those words after BIST. A link soft reset after BIST
restarts it from the current stream.

Pads
----

The package is an 80-pin LQFP with 20 pads a side. Outputs use the 30 mA
pads into board loads of 8 pF at most. The supplies are five pads each of
core VDD, core VSS, IO VDD and IO VSS, with IO supplies flanking the RF DAC
bank. The order on each side is in ``doc/units/pads.rst``.

Floorplan and power
-------------------

The die is square, with seal ring and fill. Its side is the larger of the
pad ring's need and the core at 52% utilization, plus 320 um a side for
the pad ring (180 um pad, 70 um bond pad, 70 um to the seal ring) and about
40 um for the core ring and pin escape. With 1.06 mm2 of macros and an
estimated 0.8 mm2 of cells after repair, the core is near 1.9 mm and the
die near 2.6 mm; the pad ring alone needs 2.24 mm. The side was fixed at
RTL freeze from the placed cell area (see below).

The forward chain runs west to east. The tables sit at the east side, R0
above and MX below a shared channel that holds the precorrector, so both
pin edges face it. The capture buffers sit along the south edge toward the
ADC bank, with the ADC FIFO between them. Macros block Metal1 to Metal4,
and Metal5 runs across them in one direction only, so no signal crosses a
macro north to south: vertical channels of at least 40 um are kept beside
every macro column. Macros keep R0 or MX with a halo of at least 20 um, and
a logic strip is kept along each core edge for the pad-side registers. The
RF DAC output registers and their delay cells sit in the east strip, next
to their pads.

.. code-block:: text

                north: test, reset, clock, SPI, irq, mute, fault
      +----------------------------------------------------------------+
      | link_rx    spi_slave, reg_file, mbist_ctrl                     |
    W | interpolator  rect_to_polar  polar_filter        [ u_table0 ] | E
      |                                precorrector      == chan ===   | RF
      | [u_envdelay] env out                             [ u_table1 ] | DAC
      |              estimator, feedback_demod        |    rf_synth    |
      | [u_refdelay] [   u_bins   ]                   | channel        |
      | [   u_capfb   ]  ADC FIFO, capture  [   u_capref   ]           |
      +----------------------------------------------------------------+
                south: ADC bank and sample clock

Signals route on Metal1 to Metal5. The core grid uses Metal5 straps across
the macros (crossing their Metal4 supply pins), TopMetal1 and TopMetal2,
fed from the core supply pads. Static IR drop is at most 3% per rail, and
current density stays within the technology LEF's DC limits.

Timing budgets
--------------

At the slow corner a 10 ns cycle, less 0.3 ns uncertainty, 5% derate,
clock-to-output, setup and about 0.2 ns for the scan mux, leaves about
8.3 ns of logic. A register stage holds at most one 16x16 multiply or two
CORDIC micro-rotations. The 1024x32 read path leaves about 1.4 ns for wire
and setup after the 7.6 ns access.

The RF DAC bank is the tightest budget. At the pins, data must change 0.5
to 3.5 ns after ``rfdac_clk`` rises, through pads into 8 pF whose delay is
3.9 ns at the slow corner and 1.7 ns at the fast corner, with 5% variation
on each path. The clock is forwarded in phase, the data registers and the
clock's output cell hang on one clock leaf, and each data bit has a fixed
delay between its register and its pad. The east strip is timed alone at
both corners first; the run is recorded in ``runs/``.

Hold into the SRAMs is long, about 1.0 ns on DIN and 0.85 ns on ADDR at the
slow corner, against 0.4 ns of clock-to-output, on about 1,500 macro
inputs. Delay cells are budgeted for it, and the hold-cell count is
recorded for each run.

RTL freeze and die size
-----------------------

The RTL is frozen at commit ``5ca995a`` (the last change to ``rtl/``). A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

The die was sized at freeze from the placed design (run ``route-2``).
``flow/floorplan.tcl`` grows the synthesized cell area for scan flops and
repair, adds the 1,057,353 um2 of macros, and takes the core side at 52%
utilization: 1,896.4 um. The pad ring alone would allow a 1,520 um core
and the widest macro row 1,811 um, so the area decides. Adding 320 um of
pad ring and 40 um of core ring and pin escape on each edge gives a
2,617 um square die (die_area_um2 = 6,848,689) with a 1,897 um core. The
placed cells and macros fill 51.4% of the core (run ``signoff-3``). From the
freeze on, the floorplan holds that outline and stops if the netlist
outgrows it.

Releases
--------

Release 2.2 is the released chip. It is built from the project's root,
the mainline, and its ``REVISION`` reads 0x0500 (base layers 5, metal 0).
It is release 2.1 laid out anew with an estimator that also waits for the
demodulator to settle after a stop of ``CTRL.run``, a BIST or a feedback
reset (:doc:`interface`, "Changes from earlier releases"). Releases 2.0
and 2.1 build from their own commits and serve only to reproduce their
records.

Release 1.4 is the chip for wafers on release 1.2's base layers. It is
release 1.3 with release 2.2's estimator, changed in metal alone, and
reads 0x0202. Release 1.1 is the base layout, release 1.2 added the
``REVISION`` register and spare cells by ECO, and release 1.3 made the PA
fault trip a sticky flag in metal alone. Releases 1.1 to 1.3 are kept as
the start of each ECO after them and to reproduce their records. The four
build and are signed off from their own folder, ``release-1/``, with
copies of every file they read.

The die, pad ring, pinout and macro placement are the same in every
release, so the board and package do not change, and every limit of this
specification stays as it is. Release 2.0 recovered core power with clock
gates on the enables that the RTL already had, keeping the RF path
clocked on every cycle (:doc:`power`). Its targets at typical on the
workload, at 100 MHz, are a core power (``power_mw - pad_power_mw``) of at
most 32.5 mW against release 1.3's 42.6 mW, a clock power of at most
7.5 mW and a sequential power of at most 17.5 mW, and they hold for
release 2.2.

.. toctree::
   :maxdepth: 1
   :glob:

   interface
   power
   integration
   design_review
   verification
   handoff
   test
   pinout
   units/*
