Test guide
==========

Argentite-EXC is tested in two ways. Full scan reaches every flip-flop of
the core except the 14 RF DAC output registers, through six chains that
share functional pins. Memory BIST tests the seven SRAM macros at the core
clock through their BIST ports, started and read over SPI. This guide gives
a test engineer the protocol of each, the figures that a tester must expect,
and how each is covered by timing. The pins are listed in
:doc:`pinout`, and the registers in :doc:`interface`.

The protocols hold for the delivered releases, release 2.2 and release
1.4. Every clock gate has its test enable on ``scan_en`` alone, so every
chain shifts through open gates; in capture and in BIST each gate follows
its functional enable. Release 2.2's chains come from its own placement
and hold 1,122, 1,123, 1,122, 1,123, 1,122 and 1,123 flops, with 64 free
spare flops. Release 1.4's are release 1.3's with five more spare flops
spliced in, and hold 1,121, 1,122, 1,121, 1,121, 1,121 and 1,121 flops,
with 67 free spare flops. Figures are from sign-off runs ``signoff-12``
(release 2.2, ``runs/release-2.2.rst``) and ``signoff-l14`` (release 1.4,
``runs/release-1.4.rst``) unless another run is named.

Scan
----

Test pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Pin
     - Package pin
     - Use in scan
   * - ``test_mode``
     - 80
     - 1 for the whole test. Puts every clock domain on ``clk_core``,
       bypasses both clock dividers, and lets ``rst_n`` drive every reset
       directly.
   * - ``scan_en``
     - 79
     - 1 to shift, 0 for the capture cycle.
   * - ``rst_n``
     - 78
     - Clears every flop that has a reset at once while low, in test
       mode without a synchronizer. Held at 1 while you shift and capture.
   * - ``clk_core``
     - 73
     - The only clock in test mode, at most 25 MHz.
   * - ``adc_data[5:0]``
     - 30 to 25
     - Scan inputs of chains 5 to 0.
   * - ``envdac_data[5:0]``
     - 15 to 20
     - Scan outputs of chains 5 to 0.

With ``test_mode`` at 1, the clock multiplexers in ``clock_control`` pass
``clk_core`` in place of ``bb_clk``, ``adc_dclk`` and ``spi_sclk``, and in
place of both divided clocks (the envelope clock and the ADC sample clock).
The reset synchronizers are bypassed, the link and feedback soft resets are
ignored, and ``spi_cs_n`` no longer resets the SPI frame logic. Every flop
then has the same clock and the same reset, so a scan test needs neither
clock sequencing nor reset control beyond ``rst_n``. In test mode the pins
``bb_clk``, ``adc_dclk`` and ``spi_sclk`` are unused, and ``adc_sclk``,
``rfdac_clk`` and ``envdac_clk`` carry ``clk_core``.

Each scan input passes an AND gate with ``scan_en``, and each scan output
leaves through a multiplexer on ``scan_en``, so ``adc_data[5:0]`` and
``envdac_data[5:0]`` return to their functional use while ``scan_en`` is 0.
The clock gates (125 in release 2.2, 28 in release 1.4) have their test
enable on ``scan_en``: they are held open while you shift and follow their
enables during capture.

Protocol
~~~~~~~~

#. Set ``test_mode`` to 1 and keep it there. Start ``clk_core`` at 25 MHz or
   slower.
#. Pulse ``rst_n`` low, then hold it at 1. The shift constraints assume it
   high, and a low ``rst_n`` during shift clears every flop that has a
   reset, which breaks the chains' contents.
#. Set ``scan_en`` to 1 and shift as many cycles as the longest chain
   holds flops: 1,123 in release 2.2, 1,122 in release 1.4. Drive each
   scan input 0 to 10 ns after a rising edge of ``clk_core``, and strobe each scan output in the last 10 ns before the
   next rising edge. These are the budgets that the ``shift`` constraints
   time at a 40 ns period.
#. Set ``scan_en`` to 0, give one capture edge of ``clk_core``, and set
   ``scan_en`` back to 1.
#. Shift the response out while you shift the next pattern in.

``scan_en`` is held constant in every timing mode, so its own change is not
timed. Change it while ``clk_core`` is low, and leave a whole shift period
on each side of the capture edge.

Chains
~~~~~~

The chains are stitched by location after global placement, in columns
across the core, and chain 0 starts with the envelope DAC's output
registers next to their pads. The hand-off walks the chains of the final
netlist and writes the order of every flop to ``scan_chains.txt``, with a
third column that says whether the flop holds the complement of the bit
that reached it. Release 2.2's table is from that file as ``make handoff``
wrote it in run ``release-2.2``:

.. list-table:: Release 2.2
   :header-rows: 1
   :widths: 8 10 10 10 31 31

   * - Chain
     - In
     - Out
     - Flops
     - First flop (after scan in)
     - Last flop (before scan out)
   * - 0
     - ``adc_data[0]``
     - ``envdac_data[0]``
     - 1,122
     - ``u_envelope_delay.envdac_data[0]``
     - ``u_fwd_polar.g_pair[4].x_q[8]``
   * - 1
     - ``adc_data[1]``
     - ``envdac_data[1]``
     - 1,123
     - ``u_feedback_demod.u_filter.ring[20][14]``
     - ``u_link_fifo.g_word[9].word_q[29]``
   * - 2
     - ``adc_data[2]``
     - ``envdac_data[2]``
     - 1,122
     - ``u_feedback_demod.u_filter.ring[15][7]``
     - ``u_link_fifo.g_word[5].word_q[29]``
   * - 3
     - ``adc_data[3]``
     - ``envdac_data[3]``
     - 1,123
     - ``u_feedback_demod.u_filter.ring[9][9]``
     - ``u_interpolator.h1_q[6][3]``
   * - 4
     - ``adc_data[4]``
     - ``envdac_data[4]``
     - 1,122
     - ``u_feedback_demod.u_filter.ring[20][5]``
     - ``u_interpolator.h1_i[2][8]``
   * - 5
     - ``adc_data[5]``
     - ``envdac_data[5]``
     - 1,123
     - ``u_feedback_demod.u_cic.comb4_other[16]``
     - ``u_interpolator.f_i[1][11]``

Instance names are under ``u_core``. Release 2.2's chains hold all 6,735
scan flops of the synthesized design.

Release 1.4 keeps the chains that release 1.1's placement stitched, on the
same pins:

.. list-table:: Release 1.4
   :header-rows: 1
   :widths: 8 10 41 41

   * - Chain
     - Flops
     - First flop (after scan in)
     - Last flop (before scan out)
   * - 0
     - 1,121
     - ``u_envelope_delay.envdac_data[6]``
     - ``u_fwd_polar.g_pair[3].x_q[10]``
   * - 1
     - 1,122
     - ``u_feedback_demod.u_filter.product[24]``
     - ``u_interpolator.f_i[0][10]``
   * - 2
     - 1,121
     - ``u_feedback_demod.u_filter.ring[18][12]``
     - ``u_interpolator.h1_i[5][13]``
   * - 3
     - 1,121
     - ``u_feedback_demod.u_filter.ring[12][13]``
     - ``u_interpolator.h1_i[8][13]``
   * - 4
     - 1,121
     - ``u_feedback_demod.u_filter.ring[12][5]``
     - ``u_link_fifo.g_word[8].word_q[12]``
   * - 5
     - 1,121
     - ``u_feedback_demod.u_filter.ring[9][0]``
     - ``u_link_fifo.g_word[8].word_q[6]``

They hold 6,721 scan flops of the synthesized design and six spare flops,
6,727 in all. Each spare flop was spliced by a metal-only change
between two flops of its own clock leaf, with no inverter on either of
its links: release 1.3's PA fault trip flag, and release 1.4's five bits
of ``fb_settle_count``, which count demodulator results after a pause of
estimation and reset with the feedback domain.

.. list-table:: Spare flops on the chains of release 1.4
   :header-rows: 1
   :widths: 20 14 8 8 25 25

   * - Flop
     - Holds
     - Chain
     - Place
     - After
     - Before
   * - ``spare_e35_flop``
     - ``fb_settle_count[1]``
     - 0
     - 418
     - ``u_polar_filter.out_phase[1]``
     - ``u_polar_filter.out_phase[0]``
   * - ``spare_e30_flop``
     - ``fb_settle_count[4]``
     - 1
     - 480
     - ``u_estimator.u_reference_delay.write_address[1]``
     - ``u_estimator.u_reference_delay.write_address[6]``
   * - ``spare_c01_r03_flop``
     - ``fb_settle_count[0]``
     - 1
     - 615
     - ``u_envelope_delay.write_pointer[4]``
     - ``u_envelope_delay.newest[6]``
   * - ``spare_c02_r03_flop``
     - trip flag
     - 2
     - 448
     - ``u_reg_file.sample_count[20]``
     - ``u_reg_file.sample_count[21]``
   * - ``spare_c02_r02_flop``
     - ``fb_settle_count[2]``
     - 3
     - 370
     - ``u_bins.u_collar.read_data[16]``
     - ``u_bins.u_collar.read_data[18]``
   * - ``spare_e27_flop``
     - ``fb_settle_count[3]``
     - 4
     - 513
     - ``u_reg_file.held_addr[9]``
     - ``u_reg_file.tbl_req``

The place counts from scan in, from 1. Release 1.4 has no hand-off views:
its order and inversions are those of release 1.3's ``scan_chains.txt``
(``make handoff-1.3``, which already holds the trip flag) with the five
``fb_settle_count`` flops inserted as above, none of them inverted, and
every other flop in the same order with the same inversion. In
``release-1/``, ``python3 scripts/scan_order.py
build/release-1.4/flow/final/argentite_chip.v`` writes that list once
``make gds-1.4`` has built the release.

The layout's repair put inverters on some scan links (between 4 and 18 on
a chain of release 2.2, between 6 and 22 in release 1.4), always an even
number from scan in to scan out, so a bit leaves a chain with the value it
entered. No chain ends on a synchronizer's first stage.

Flops on no chain
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Flops
     - Reason
   * - ``u_rf_synth.out_sample[13:0]``, 14 flops
     - The RF DAC data must change 0.5 to 3.5 ns after ``rfdac_clk`` at
       the pins, and a scan flop's longer clock-to-output does not fit that
       window. They stay plain flops, so they cannot be loaded, but each
       drives its pad through a fixed delay line, so what it captures shows
       on ``rfdac_data`` after every edge.
   * - ``spare_<group>_flop``: 64 in release 2.2, one in each spare group;
       67 in release 1.4, one in each of its 73 groups but the six above
     - Spare cells for a later metal-only change (:doc:`handoff`, "Spare
       cells and revision ties"). Each is an ``sg13g2_sdfrbpq_1`` with
       ``CLK``, ``D``, ``SCE`` and ``SCD`` on its group's ``sg13g2_tielo``
       and ``RESET_B`` on its ``sg13g2_tiehi``, and ``Q`` open. It is on no
       clock tree and holds no state that a pattern could read.

Those are the only flops that no chain reaches: 78 in release 2.2 and 81
in release 1.4. The clock gates are latches, not flops, and the SRAM
macros hold no scan cells.

The scan check (``tests/scan/chains.py``) walks the chains of the final
netlist and compares their lengths and last flops with a chain record:
release 2.2's placement stitching record, and for release 1.4 the ECO's
own record (``chains.txt``), which names each spliced flop, its neighbours
and its reset. The chains must stay within one flop of each other. A spare
cell that the ECO's ``used_spares.txt`` lists must have exactly the listed
connections, and a listed flop must sit on its recorded chain between its
neighbours, on their clock leaf, which must trace to the ``clk_core`` pad,
with its scan enable from the same source as theirs and its reset on the
recorded net, traced to the recorded synchronizer (the core reset for the
trip flag, the feedback reset for the count flops;
``release-1/tests/scan/chains_reset.py``). Every other spare cell must keep
each input on a tie and drive nothing. On release 1.4 the check fails, as
it must, on eleven damaged copies (``tests/cases/scan``, ``make
test-scan``): among them an unlisted spare flop on a chain, the listed
flop's clock on another leaf, its reset on another reset net, its scan
enable or one of its pins moved, a spare gate's input or output
joined to logic, and the first free spare flop clocked from a chain's clock
net. Release 2.2 uses no spare cell, so the six cases that need a list of
used spares do not run on it, and the other five fail as they must.

Capture rules
~~~~~~~~~~~~~

- Keep ``test_mode`` and ``rst_n`` at 1.
- Hold every functional input at its pattern value around the capture
  edge. ``adc_data[13:6]``, ``adc_ovr``, ``bb_frame``, ``bb_i``, ``bb_q``,
  ``spi_cs_n``, ``spi_mosi``, ``tx_mute`` and ``pa_fault`` are captured
  by flops on ``clk_core`` in test mode, and ``adc_data[5:0]`` by the ADC
  input registers.
- Mask the 240 collar ``read_data`` flops of the seven macros (64 for
  ``u_bins``, 16 for ``u_envdelay`` and 32 for each of the others). They
  take the macros' read data, which scan does not set, and a capture edge
  may also write a macro, since its enables and addresses come from
  scan flops.
- Model the clock gates in the expected response: in capture a gated
  register takes new data only when its gate's enable is set.
- Strobe ``rfdac_data[13:0]`` after the capture edge and before the first
  shift edge to observe the 14 RF DAC registers. Their pads lag the edge by
  up to 9.4 ns in release 2.2 and 9.2 ns in release 1.4 at the slow corner
  (``shift`` mode, runs ``signoff-12`` and ``timing-1.4``).
- Capture at the shift rate. No mode times the capture cycle with
  ``test_mode`` at 1: functional paths are timed at 100 MHz with
  ``test_mode`` at 0, and the crossings between the interface domains,
  which test mode makes synchronous, are timed in no mode.

Scan shift is simulated by ``make scan`` (``tests/scan``), which shifts
300 random bits more than the longest chain holds through all six chains
and checks that each output is its own input delayed by the chain's
length. It fails, as it must, on a chain cut at flop 500 of chain 2 and on
two chains' outputs exchanged. It passed on the final netlists of release
2.2 in ``signoff-12`` (1,423 bits) and of release 1.4 in ``signoff-l14``
(1,422 bits): every chain shifted its bits end to end with no inversion.
Capture was not simulated, and no test patterns were generated.

Memory BIST
-----------

One controller, ``u_mbist_ctrl``, runs March C- on all seven macros in
parallel at 100 MHz through their BIST ports. Each macro's collar expands
the controller's one-bit data to the word, compares locally and keeps a
sticky fail bit. The functional logic needs no change of pins or mode:
``test_mode`` stays at 0 and BIST runs in operation. In release 2.2 the
controller and every collar sit behind clock gates of their own, whose
enables hold them open from the start pulse to the done pulse, and the
registers behind each macro's output are enabled on every BIST edge;
release 1.4 clocks the controller and collars without gates. BIST takes 20,508 cycles in both.

Starting a run
~~~~~~~~~~~~~~

BIST is started by one SPI write and read back by SPI reads (frames as in
:doc:`interface`, mode 0, most significant bit first).

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Frame on ``spi_mosi``
     - Effect
   * - 1
     - ``02 0004 00000100`` (write ``IRQ_ENABLE``)
     - Optional: ``irq`` rises when BIST is done.
   * - 2
     - ``02 0013 00000001`` (write ``BIST`` [0])
     - Starts the run. Ignored while a run is busy.
   * - 3
     - ``03 0013``, then 8 turnaround bits and 32 data bits
     - Reads ``BIST``. Repeat until [9] (done) is 1, or wait for ``irq``.
   * - 4
     - ``03 0014``
     - Reads ``BIST_CYCLES``.
   * - 5
     - ``02 0003 00000100``
     - Clears the sticky ``STATUS`` [8], which drops ``irq``.

A run takes 20,508 ``clk_core`` cycles from the edge that takes the start
request to done (205.08 us at 100 MHz), against the specification's limit
of 25,000. This is the figure ``bist_cycles`` of the chip testbench's run
``bist`` in sign-off runs ``signoff-12`` and ``signoff-l14``, and the unit
testbench ``tests/units/mbist_tb.sv`` measures the same count.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Register
     - Bits
     - Meaning
   * - ``BIST`` (0x13)
     - [8]
     - Busy.
   * -
     - [9]
     - Done, held until the next start.
   * -
     - [22:16]
     - Fail, one bit per macro, held until the next start: [16]
       ``u_table0``, [17] ``u_table1``, [18] ``u_bins``, [19]
       ``u_refdelay``, [20] ``u_envdelay``, [21] ``u_capref``, [22]
       ``u_capfb``.
   * - ``BIST_CYCLES`` (0x14)
     - [15:0]
     - Cycles from start to done of the last run.
   * - ``STATUS`` (0x03)
     - [8], [21]
     - BIST done (sticky, W1C), BIST busy.

After a run in which every macro passes, ``BIST`` reads 0x00000200 and
``BIST_CYCLES`` reads 0x0000501C (20,508). A failing macro sets its own
fail bit, and the run still takes 20,508 cycles:

.. list-table::
   :header-rows: 1

   * - Failing macro
     - ``BIST`` reads
   * - ``u_table0``
     - 0x00010200
   * - ``u_table1``
     - 0x00020200
   * - ``u_bins``
     - 0x00040200
   * - ``u_refdelay``
     - 0x00080200
   * - ``u_envdelay``
     - 0x00100200
   * - ``u_capref``
     - 0x00200200
   * - ``u_capfb``
     - 0x00400200

These values follow from the register map, and the chip testbench reads
exactly them: its ``bist`` run repeats BIST seven times with one read bit
of one macro held stuck, and checks over SPI that only that macro's fail
bit is set (bench run ``bist`` in ``signoff-12`` and ``signoff-l14``, on
RTL and, in sign-off's gate simulation, on the synthesized and final
netlists). The unit testbench ``tests/units/mbist_tb.sv`` injects faults
into each collar in its ``fault`` test.

Algorithm
~~~~~~~~~

March C- has six elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0. That is 10 operations an address, one a cycle, with a solid
background (every bit of a word alike). It finds stuck-at, transition and
address decoder faults and coupling faults between words, but not a bridge
between two bits of one word. The controller walks addresses 0 to 1,023
once for port A of every macro and once for port B, and a collar lets no
access through at or above its macro's depth, so every macro follows the
same schedule.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Port A
     - Port B
   * - ``u_table0``, ``u_table1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 x 32
     - March C-, 5,120 operations
     - March C-, 5,120 operations
   * - ``u_bins``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - March C-, 5,120 operations
     - none (single port)
   * - ``u_refdelay``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256 x 32
     - March C-, 2,560 operations
     - none (single port)
   * - ``u_envdelay``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 256 x 16
     - March C-, 2,560 operations
     - none (single port)
   * - ``u_capref``, ``u_capfb``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 1024 x 32
     - March C-, 10,240 operations
     - March C-, 10,240 operations

The two 1,024-word passes take 20,480 cycles, and the mode changes around
them the other 28 (see :doc:`units/bist` for the edge-by-edge schedule).
Each collar holds the functional and BIST enables low for one cycle on
either side of every change of BIST_EN, as the macro datasheet requires.

Traffic and outputs
~~~~~~~~~~~~~~~~~~~

While BIST runs, both outputs are muted at once, as on a fault, and
``STATUS`` [5] reads 1. ``CTRL.correct_en`` is cleared, and the estimator,
capture and table reads stop before any macro changes mode. BIST also
stops the interpolator and the demodulator. A source that keeps sending
fills the link FIFO, which keeps its first 16 words and sets ``STATUS``
[1]. Every memory window read over SPI returns 0, and every memory window
write is refused and sets ``STATUS`` [9]. The register map and SPI work as
usual, so you can poll ``BIST``.

When BIST ends, the mute is released and the chain resumes with the words
that the link FIFO kept. A link soft reset after BIST restarts it from the
current stream. Correction stays off until you load a table and set
``CTRL.correct_en`` again, because the march leaves every word of the
tables at zero. ``u_bins`` is cleared by
hardware, and the envelope output waits until its delay memory has been
filled again (256 samples).

Timing
~~~~~~

BIST is timed as its own mode, ``bist``, which reads the functional
constraints under that name with the same port budgets. The collars and
both ports of every macro have the same timing arcs whether BIST_EN is set
or not, so the functional and BIST paths into the macros are timed together
in both modes at 100 MHz. The ``bist`` mode's worst setup slack is
0.032 ns in both releases (slow corner, ``rfdac_data[6]``), and its worst
hold slack 0.045 ns in release 2.2 and 0.026 ns in release 1.4 (fast
corner, the read address of ``u_refdelay``'s port A), as in ``func``.
Release 1.4's figures by mode in this section and the capture rules are
from run ``timing-1.4``, sign-off's timing checks alone on its final
layout.

Scan shift is timed as the mode ``shift`` at 25 MHz, with ``test_mode``,
``scan_en`` and ``rst_n`` held at 1. Its worst setup slack is 1.612 ns in
release 2.2 and 1.682 ns in release 1.4 (slow, ``adc_sclk``), and its worst
hold slack 0.045 ns and 0.026 ns (fast, the same ``u_refdelay`` address).
