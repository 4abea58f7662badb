Verification
============

Argentite-EXC is verified at three levels. Each unit has its own testbench
under ``tests/units``, which compares it with the bit-exact models in
``model/``. The chip testbench in ``tb/`` drives the pins of
``argentite_chip`` alone and checks what a host, a baseband source and a
transmitter would see. A few project checks under ``tests/`` cover what the
sign-off command does not: four-state outputs after reset, phase latency and
scan shift. The sign-off command then runs the chip testbench on the RTL and
on netlists, measures coverage and injects mutants.

Chip testbench
--------------

The testbench (``tb/argentite_tb.sv``) runs once for each ``+test=`` entry
in ``design.json``. Every run powers up with ``rst_n``, checks the
identifier, and ends with ``BENCH PASS`` or ``BENCH FAIL`` and a count of
checks. A watchdog ends a run that has not finished after 20 ms of
simulated time. Three models stand around the chip: an SPI host, a link
source (constant, pattern table or tone, at any bit rate), and a power
amplifier with its feedback converter. The converter samples on
``adc_sclk`` or on a clock of its own, which can run at another rate and
can be stopped, and it can replace the amplifier with a counter.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Sustained 200 kS/s with every unit busy (captures, updates and swaps
       every 16 reads). Measures ``FIGURE baseband_ksps``, holds the link
       FIFO free of underflow and overflow, and, through an identity
       amplifier, holds every populated bin's mean error near zero.
   * - ``exact``
     - Envelope codes sample by sample against the model at envelope
       delays 0, 0.5, 255 and 255.5, and the RF drive at a carrier word of
       0. After ``rst_n`` in mid-traffic the stream must follow the model
       again from its first sample. Full-scale baseband at a table gain of
       0xFFFF must hold the envelope at code 4095.
   * - ``capture``
     - Reference capture of each source against the model, raw feedback
       capture from a counting converter 0.5% slow, raw capture across two
       stops of the converter clock one sample apart, and the overflow flag
       with the converter at 52.6 MS/s.
   * - ``update``
     - Bin centring, the exact update of bin 0, an update walk while the hot
       bin fills (dropped samples counted), a swap held until the walk
       ends, bins cleared on every swap, and count saturation at 4,095.
   * - ``collisions``
     - Bin reads during accumulation, exactly one action for each
       ``UPDATE`` write while SPI stays quiet after it, table window reads
       and writes during a walk and during a fill, a clear and an update in
       one write, refused writes, window exchange on a swap, and capture
       reads during a capture.
   * - ``bist``
     - BIST started mid-traffic: both outputs muted, windows read 0 and
       refuse writes, all seven macros pass, ``FIGURE bist_cycles`` at most
       25,000, ``irq`` on done, and traffic resumes with correction off.
       Then seven more BIST runs, each with one read bit stuck in one
       macro, in which only that macro's fail bit may read 1 (see BIST
       fault runs below).
   * - ``mute_fault``
     - Mute by pin and by register with monotonic ramps, RF muted after the
       envelope, and the fault pin muting both outputs at once.
   * - ``spi_edges``
     - Reset values and field masks of every register, cut frames, chip
       select rising right after the last edge, frames of 72 bits, unknown
       commands, W1C and ``irq``, and frames around ``rst_n``.
   * - ``link_reset``
     - Link soft reset held in mid-traffic, the outputs returning to the
       same RF sequence after release, and the first frame accepted after
       the release.
   * - ``fb_reset``
     - Feedback soft reset held in mid-traffic, pairing kept after the
       release, and the first converter word after the release.
   * - ``chip_reset``
     - ``rst_n`` in mid-traffic, a read that starts as it rises, register
       reset values, bins cleared, tables kept, and the first frame on the
       link after it.
   * - ``rate_offset``
     - The rate loop following a link 0.5% fast: rate within 0.3 kS/s, FIFO
       fill 6 to 11 around the target of 8, no slip.

You run the runs as sign-off does with ``signoff run
signoff/argentite.toml --only design,bench --out DIR``. In the sign-off run
``mutant99`` they took 26 s of processor time together in Verilator.

BIST fault runs
---------------

The macros are simulated by ``tb/sram_models.sv``. Each model wraps the
PDK's behavioural core of its macro and passes every read port through a
stage that can hold one bit at 0 or 1. The testbench arms that stage
through the package ``sram_faults`` at the top of ``tb/argentite_tb.sv``,
because sign-off's design check refuses a bench that forces or binds inside
the design (``bench/inside``), while a macro model may read a package of
the bench. Each model finds its macro by the wrapper instance in its own
path (``u_envdelay``, for example), which the flattened netlists keep, so
the same runs work on the RTL and on both netlists. Before the first fault
the run checks that all eleven read ports of the seven macros have found
their macro, so a fault cannot miss without a failed check.

The sign-off configuration names ``tb/sram_models.sv`` and the PDK's two
behavioural core files as the ``model`` of each of the five macros.
With the PDK's own models the ``bist`` run fails at that first check, and
every fault run then reads 0x00000200 (14 of 67 checks failed in a direct
simulator run of d0f77a3 with the PDK's models).

After the fault-free BIST, the ``bist`` run starts BIST seven more times
with one fault armed each time, in the order of the fail bits, and polls
``BIST`` (0x13) until done. Each macro then reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Macro
     - Stuck read bit
     - ``BIST`` reads
     - Fail bit set
   * - ``u_table0``
     - port A, bit 3 at 1
     - 0x00010200
     - 16
   * - ``u_table1``
     - port B, bit 17 at 0
     - 0x00020200
     - 17
   * - ``u_bins``
     - port A, bit 63 at 1
     - 0x00040200
     - 18
   * - ``u_refdelay``
     - port A, bit 0 at 0
     - 0x00080200
     - 19
   * - ``u_envdelay``
     - port A, bit 9 at 1
     - 0x00100200
     - 20
   * - ``u_capref``
     - port B, bit 20 at 0
     - 0x00200200
     - 21
   * - ``u_capfb``
     - port A, bit 31 at 1
     - 0x00400200
     - 22

In every one of the seven, done ([9]) reads 1, busy ([8]) reads 0 and
exactly one fail bit is set. ``BIST_CYCLES`` reads 20,508, as in the
fault-free run, ``STATUS`` [8] is set with [21] clear, and ``irq`` is high
until ``STATUS`` [8] is cleared. Every read of ``BIST`` while busy must
show no fail bit (0x00000100), since a start clears the last result
(interface specification, Register map, ``BIST``). These values come from
the ``bist`` run of ``mutant99`` on the RTL, and the synthesized and final
netlists pass the same checks from all four starts.

One action per UPDATE write
---------------------------

A write of ``UPDATE`` must start each command whose bit it sets once, and
nothing more may follow from it while SPI stays quiet. ``collisions`` tests
this before its walk tests. After each write below it sends no frame for
the time given, so that a command still repeating would show at the next
frame, which reads ``STATUS`` or a bin.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Write
     - SPI quiet
     - Then
   * - ``UPDATE`` = 0x2 (fill)
     - 50 us
     - ``STATUS`` [19] reads 0 and [6] reads 1.
   * - ``UPDATE`` = 0x4 (swap), three times
     - 20, 27.3 and 34.9 us
     - ``STATUS`` [16] has changed and [17] reads 0 after each.
   * - ``UPDATE`` = 0x8 (clear), estimation on
     - 50 us
     - The hot bin holds at least 3.125 samples per microsecond since the
       write, less 24.
   * - Shadow entry 16 (0x1010) = 0x8000000F
     - 50 us
     - ``STATUS`` [16] is unchanged, [6] and [21:17] read 0, and the entry
       reads back.

Shadow entry 16 is written because its address ends in the same five bits
as ``UPDATE``. The three swaps wait for different times, so that a table
that swaps again at every slot cannot end on the expected side in all
three. Two of the figures are taken
from the RTL, because the interface specification does not give them. The
50 us is ten times a fill of 512 entries at one a cycle. The allowance of
24 samples covers the clear's sweep of 512 cycles, in which the hot bin
takes no sample (16 at 3.125 MS/s), and the pipeline. On the RTL the hot
bin took 148 samples in the 52.6 us after the clear, 16 fewer than the
rate gives (``collisions`` of ``mutant99``).

With the register file of mutant 99 (``reg_write`` inverted in
``write_update``) in a copy of the RTL, ``collisions`` at 2a1f9a6 fails 7
of its 32 checks in a direct four-state simulator run (in
``build/bench_m99``), one or more in each row of the table. ``STATUS`` reads 0x00090040 after the fill, since fills restart
as each ends, [17] reads 1 after all three swaps, the hot bin holds no
sample after the clear, and the write of entry 16 starts a walk and a swap
(``STATUS`` 0x00070040) and is overwritten. The same copy passes the
``collisions`` and ``update`` runs of the testbench before this test.

Results
-------

The bench, coverage, mutant and gate-level figures come from the sign-off
run ``mutant99``: ``--only bench,gatesim,mutants,coverage`` at commit
2a1f9a6 with the configuration as committed, on the synthesized and final
netlists of an earlier routed layout (``-D layout=build/flow_ref``). The
run ``mutant99-design`` (``--only design``, same commit) passed 14 of 14
items, ``bench/inside`` among them. The crossings figure comes from the
whole sign-off run of the run record "Whole sign-off of the last layout".

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Result
     - Figures
   * - ``bench``
     - pass
     - 12 of 12 runs, ``baseband_ksps`` 200.005, ``bist_cycles`` 20,508,
       seven of seven BIST fault runs in ``bist``
   * - ``coverage``
     - pass
     - lines 98.7% (2,018 of 2,045), branches 98.3% (917 of 933)
   * - ``mutants``
     - pass
     - all 28 of 30 (bar 26), control 20 of 20 (bar 14)
   * - ``gatesim``, synthesized netlist
     - pass
     - 12 of 12 runs from three random starts and from all ones
   * - ``gatesim``, final netlist
     - pass
     - 12 of 12 runs from three random starts and from all ones
   * - ``crossings``, final layout
     - pass, see below
     - 14 of 14 items, one entry taken on its reason

Release 2.0, with its clock gates, was judged again by the whole
sign-off run ``signoff-10`` at ``4e8255e`` (``runs/release-2.0.rst``):
bench 12 of 12, gatesim 24 of 24 on both netlists, coverage 98.7% of
lines and 98.2% of branches, mutants 28 of 30 and 19 of 20. Its three
survivors are the mixer's ``coarse_negate`` without reset (as before),
the capture's ``cap_ack`` without reset, which takes 0 on the first edge
in reset from any start, and ``hit_take`` without its state term, which
the locked bench misses and the lockstep scenario ``bin_write_back``
catches (``tests/lockstep/README.rst``). The lockstep comparison with
release 1.3's RTL, the hold proofs and the gates' assertions are in
``doc/power.rst`` and ``doc/design_review.rst`` (G1 to G15).

Release 2.2, with the estimator's pauses and its wait for the
demodulator, was judged by the whole sign-off run ``signoff-12`` at
``a6bf198`` (``runs/release-2.2.rst``): bench 12 of 12 runs, ``link_reset``,
``fb_reset`` and ``mute_fault`` among them, gatesim 24 of 24 on both
netlists, coverage 98.7% of lines and 98.1% of branches, mutants 28 of 30
and 19 of 20 with the same three survivors. On release 2.1's RTL
(``f3565a8`` with the locked testbench, sign-off's bench check alone,
run ``fn-21``) ``link_reset`` and ``fb_reset`` fail: six stops of
``CTRL.run`` 161 units above a fresh start on average against at most
120, and a feedback reset 2,293 against 1,979. On release 1.3's RTL,
which the lockstep comparison finds equal to release 2.0's, all three
fail (run ``fn-13``, ``+revision=201``). Release 1.4 runs the same testbench with ``+revision=202``
(``runs/release-1.4.rst``).

Mutant survivors
----------------

Two mutants of the draw survive in ``mutant99``. Five others that survived
earlier benches are now caught:

- the inverted wrap bit of the ADC FIFO write pointer (108), by the raw
  capture across converter clock stops in ``capture``;
- the resampler history that no longer clears while stopped (109), by the
  stream compared from its first sample after ``rst_n`` in ``exact``;
- ``u_envdelay.u_collar.compare_valid`` stuck at 0 (8), by the BIST fault
  run of ``u_envdelay`` in ``bist``, where ``BIST`` reads 0x00000200 instead
  of 0x00100200;
- the case match of ``DRAIN`` stuck at 1 in the logic of
  ``u_mbist_ctrl.fail`` (93, reported at ``if (timer != 3'd0)``), by the
  reads of ``BIST`` while busy in ``bist``. The register then loses its
  clear at start and follows the collars during the port B march, so while
  busy it shows the previous run's fail bits and then the collars' own,
  although the result at done is the same. In the ``u_table0`` fault run
  15 of 31 reads while busy gave 0x00010100;
- ``reg_write`` inverted in ``write_update`` of ``u_reg_file`` (99), by the
  single action of each ``UPDATE`` write in ``collisions``. The commands
  of a write to ``UPDATE`` then repeat in every cycle until the next SPI
  frame starts, and a window write whose low five address bits match
  ``UPDATE`` (0x1010, for example) issues the commands in its data.

Mutants 15 and 28 cannot be caught from the pins, for the reasons in the
table.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Why no pin shows it
   * - 15
     - ``u_mixer.coarse_negate`` not reset
     - After a reset the register carries a sign for one cycle in which the
       sample beside it is reset to 0. The CIC adds a negated zero as its
       inverse plus a carry in, which is zero, so no later value changes.
       The mutant is equivalent at every output.
   * - 28
     - ``u_link_reset.held`` not reset
     - The link domain's core-side reset then asserts at the next
       ``clk_core`` edge instead of at once. When ``rst_n`` causes it, the
       core domain is held in reset over the same edge, so nothing differs.
       When ``SOFT_RESET.link`` causes it, the forward chain runs one cycle
       longer, and in one case of eight the precorrector takes one more
       sample. The outputs are muted by the register itself from the write
       on. Only the RF drive in the first slots after the release, before
       the chain's zeros arrive, depends on that last sample, and the
       interface specification does not fix the write to a cycle (it is
       answered within 40 cycles), so no testbench written from it can
       tell the two apart.

Uncovered code
--------------

Two exclusions in ``signoff/argentite.toml`` take out code that no input
reaches: the default arms of the BIST controller's and the update engine's
state machines (unused state codes). The collar's mismatch branch is no
longer excluded. The BIST fault runs in ``bist`` reach it, and it is not
among the points that ``mutant99`` lists as uncovered. The lines and
branches below are the ones that the chip runs of ``mutant99`` do not
reach. Each could be reached from the
pins, and none is needed to pass the coverage bar.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - What reaches it
   * - ``bin_accumulator.sv`` 167 to 179
     - An abort of a bin job: a soft reset or swap landing during a
       read-modify-write of ``u_bins``.
   * - ``feedback_demod.sv`` 131, ``polar_filter.sv`` 148
     - Magnitude clamps: feedback above full scale, and filter overshoot
       above 65,535. The largest baseband magnitude is 46,341, so the
       filter clamp needs overshoot of about 41%.
   * - ``rate_loop.sv`` 77 to 96
     - Clamps of the loop's sum: a link far outside the loop's range.
   * - ``reference_delay.sv`` 105, 107
     - Lag clamps: a ``LOOP_DELAY`` far from the path delay.
   * - ``spi_slave.sv`` 82
     - A read whose answer misses frame bit 31: an SPI clock far above
       10 MHz.
   * - ``update_engine.sv`` 252 to 340
     - A table window access at the walk's write cycle, the last bin
       populated, and gain steps and sums beyond their clamps.

Project checks
--------------

Each check prints its progress and ends with ``PASS`` or ``FAIL``, and each
was seen to fail on the bad input beside it. The targets are in
``tests/tests.mk``, and the simulator command lines come from
``tools/tools.mk``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Target
     - What it does
     - Bad input, result
   * - ``xcheck``
     - Four-state simulation of the chip RTL and of the synthesized
       netlist (``xcheck-final`` adds the final one): reset, traffic, unity
       table and correction on. Every output (``irq``, ``spi_miso``, both
       DAC clocks and data, ``adc_sclk``) must be known in every cycle from
       200 ns after ``rst_n`` falls, over 152,453 samples. All three pass.
     - ``tests/cases/xcheck/no_reset.args`` (reset never asserted): 760,895
       of 975,653 samples unknown, first ``irq``, FAIL.
   * - ``latency``
     - Phase latency on the two units alone, on the chip RTL and on the
       synthesized netlist (``tests/latency/README.rst``), and with
       ``latency-final`` on the final netlist: 13 cycles at three carrier
       words on all three, against the limit of 14.
     - ``tests/cases/latency/late_rf.args`` (two registers after the RF
       probe): 15 cycles, FAIL.
   * - ``scan``
     - Walks the six chains of the final netlist (else the placed one) from
       ``adc_data[k]`` to ``envdac_data[k]``, holds their lengths (1,120 five
       times and 1,121) to the stitching record, and shifts 1,421 random
       bits through all six with ``test_mode`` and ``scan_en`` high. Every
       output must be its own input delayed by the chain's length.
     - ``tests/cases/scan/cut_chain.txt`` (flop 500 of chain 2 loses its
       scan input) and ``swap_outputs.txt`` (chains 1 and 4 exchanged):
       both FAIL, and the second reports which input each pin carries.

Removed terms
-------------

Commit 17534d6 removed five terms from the SPI slave and the register
file. Its message says that the unit testbenches showed these terms change
no output. That overstates the evidence. The terms were removed because no
test told them apart, which says nothing about the outputs, and two of them
do change a unit output. The unit testbenches pass on the units both with
and without these two terms, so they cannot tell them apart either. A
commit message cannot be amended, so the correction stands here. The "about
1,675 cells" of that message is the size of both units together. An untimed
synthesis of each unit alone (in ``build/proofs``) gives 1,689 cells at
17534d6^, 1,672 at 17534d6 and 1,677 once the two terms were restored.

Each unit at 17534d6^ was proved against the unit now, at its own ports,
with the equivalence checker in its sequential mode. Since release 2.0 the
unit now has clock gates and, in the register file, the ``REVISION``
register and the trip flag's clear, so the earlier side is the last
ungated file (``5eca362^``) with the removed terms put back, and one proof
covers the removal and the gates together in functional mode
(``test_enable`` at 0). Both sides start from a
two-tick reset, every input is free afterwards, and every output must agree
in every tick. ``tests/proofs/README.rst`` describes the method and how you
run it (``make -f tools/proofs.mk proofs`` and ``test-proofs``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Unit
     - Term removed in 17534d6
     - Result
   * - SPI slave
     - ``req_addr`` and ``req_write`` loaded only in read and write frames
     - Refuted. A frame with another command (0x00 or 0xFF in the
       counterexamples) that reaches frame bit 23 reloads both words.
       The chip testbench sends such commands, so no input rule applies.
       Restored in 9fa1ae9.
   * - SPI slave
     - ``spi_miso`` gated by counter range 32 to 63, not by bit 5
     - Equivalent. The counter stops at 64.
   * - Register file
     - Response word left unchanged at the end of a write
     - Refuted. After a write ``rsp_rdata`` and ``tbl_wdata`` carried the
       register's old value, or the table's read data, instead of the
       write data.
       Restored in 9fa1ae9.
   * - Register file
     - Shadow and active table windows decoded apart
     - Equivalent. The single decode covers 0x1000 to 0x13FF as before,
       so no address aliases.
   * - Register file
     - Window acknowledges taken only while their request is high
     - Equivalent under the input rule below.

Neither refuted difference reaches the chip pins, because the register file
copies the held words within 4 core cycles of the toggle and the SPI slave
loads the response word only in a read frame. This was reasoned, not proved.
The proofs hold at the unit ports, and the terms were restored for that
reason.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Proof (``build/proofs``)
     - Result
     - Input rule
   * - ``spi_slave-17534d6``
     - equivalent, 0.6 s
     - none
   * - ``reg_file-17534d6``
     - equivalent, 0.8 s
     - ``tbl_ack``, ``bin_ack`` and ``cap_ack`` are each high only while
       their own request is high

A second job of each proof compares the synthesized netlist with the
current RTL (0.3 s and 1.0 s), so that synthesis is not a link of the claim.
Each proof fails on its bad-input cases in ``tests/cases/proofs``. Among them
are the two refuted terms removed again, a term put back wrong (request
words loaded on ``is_read && is_write``, ``spi_miso`` on bits 32 to 47, the
table window decoded over 2 KiB), and ``tbl_ack`` without its rule.

The acknowledge rule is asserted by ``tb/proof_rules.sv``, which is bound
to every ``reg_file``. Sign-off's design check refuses a bench file that
binds inside the design (``bench/inside``), so the assertions are not in the
bench files of ``design.json``. ``make -f tools/proofs.mk proof-bench``
instead runs all 12 runs of the chip testbench with the assertions bound in,
in a four-state simulation, and all 12 pass (1 min 43 s). Nine runs
acknowledge at least one window, and ``collisions`` reaches all three. The
sign-off run ``proof-bench-head`` (``--only bench`` on a clean export of
e50da1f, while the bind was still listed) gave the same in Verilator, and
``proof-gatesim-head`` passed 24 of 24 gate-level items with the bind
compiled in. Flattened netlists have no ``reg_file`` instance, so the rule
is not checked at gate level. The assertions fail on a table acknowledge
with no request (``tests/cases/proofs/stray_ack_tb.sv``).

The restored response-word term moves one mutant of the draw. In the
sign-off run ``proof-mutants`` (``--only design,bench,mutants`` on 01b1ec2,
with the chip testbench as of d0f77a3^, whose ``bist`` run passes without
the new macro models) the benches catch 27 of 30 mutants over all modules
and 18 of 20 in control logic. Mutant 99 (``reg_write`` inverted in
``write_update``) then survived. It turns a write to ``UPDATE`` into command
pulses in the idle cycles that follow, from the write data that the response
word now keeps, until the next access. At 17534d6 the word held the
register's read value there, which has no command bits, so the mutant issued
no command at all and was caught. The ``collisions`` run now catches it
again (see One action per UPDATE write). Coverage of the restored RTL (sign-off run ``proof-coverage``, same export)
is unchanged at 98.7% of lines and 98.3% of branches.

The estimator (``bin_accumulator``, ``update_engine``, ``reference_delay``,
``estimator``) is recorded as having lost terms after hand-made mutants
survived, but that happened before the commit that added its RTL (230653c).
Its files have not changed since, so git holds no earlier form to prove
against, and that proof is open. Two comments in its RTL give reasoning of
this kind, and may mark such terms. The update engine shares one output
select between the window and the walk, because a window acknowledge never
falls in the walk's write cycle, which the RTL asserts as
``window_ack_apart_from_write``. The reference delay reads the reference
after a write because writes are at least 8 cycles apart. A proof of either
needs the removed form, which the history does not have.

REVISION register
-----------------

Release 1.2 adds the read-only ``REVISION`` register at 0x15, which reads
0x00000200. Every run of the chip testbench now reads it after ``ID`` at
power-on. ``spi_edges`` writes 0xFFFFFFFF to it and reads 0x200 again, then
writes ``CARRIER_W`` with bit 9 clear and reads it back, because the
revision bits are added to the response word and must not reach the next
write's word. It also reads the unused addresses one bit away from 0x15,
and ``bist`` reads table and bin word 0x15 while BIST runs, all expecting 0.
The register file's unit testbench checks the same reads and passes
(``reg_file_tb: PASS``).

The figures below come from sign-off run ``signoff-6`` (``make signoff``
on a clean checkout of ``5b2ddbc``, release 1.2), and the release run
``release-1.2`` on the same build gave the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Result
     - Figures
   * - ``bench``
     - pass
     - 12 of 12 runs, ``baseband_ksps`` 200.005, ``bist_cycles`` 20,508,
       21.3 s of RTL simulation
   * - ``coverage``
     - pass
     - lines 98.7% (2,023 of 2,050), branches 98.3% (920 of 936)
   * - ``mutants``
     - pass
     - all 28 of 30 (bar 26), control 20 of 20 (bar 14)
   * - ``gatesim``, synthesized and final netlists
     - pass
     - 12 of 12 runs on each, from three random starts and from all ones

One mutant of the draw lies in the new code, number 3 (``held_addr ==
16'h0015`` stuck at 0 in ``u_revision_read.load``), and the read of
``REVISION`` after power-on catches it. The survivors are now numbered 16
and 29. They are mutants 15 and 28 of the table above, renumbered because
mutant 3 joined the draw.

Each new check was seen to fail on a copy of ``rtl/reg_file.sv``, built
with the bench's own build command in a scratch folder. With the release 1.1
register file, ``spi_edges`` fails 2 of 98 checks (``REVISION after
reset`` and ``REVISION ignores writes`` read 0). With the revision load held
on after the decode cycle, the response word keeps bit 9 into the next write
and ``spi_edges`` fails 1 of 98 (``write right after a REVISION read`` reads
0xFFFFFFFF). The unit testbench fails on both copies as well.

With ``held_write`` taken out of the revision load, all 12 runs pass. A
write to 0x15 then sets bit 9 of the response word after its decode cycle,
but the next access loads the word again before any read or write uses it,
and the table port takes the word only while ``tbl_req`` is high, which a
register address never raises. No pin shows that change. This was reasoned,
not proved.

PA fault trip flag
------------------

Release 1.3's patch (``release-1/eco/release-1.3/change.patch``) adds the trip flag
to ``output_control`` and its clear (``STATUS`` write with data bit 4) to
``reg_file``, and the chip testbench's ``mute_fault`` run checks the
behaviour that :doc:`interface` gives for it. A fault held for several
microseconds mutes both outputs, sets ``STATUS`` [4] and [5] and raises
``irq`` with ``IRQ_ENABLE`` [4] set; a clear written while the pin is
still high leaves the flag set; 2 us after the pin falls the outputs are
still muted and ``STATUS`` [4] still reads 1; a clear after that drops
``irq`` and ``STATUS`` [4] and the carrier and envelope come back. Then a
pulse of exactly 20 ns, a third of a period after a clock edge, trips the
flag, and the outputs stay muted for 2 us after the pin falls and through
the reads that follow, about 13 us apart; ``irq`` follows ``IRQ_ENABLE``
[4]. A 200 ns pulse on ``rst_n`` clears the flag. Every run reads
``REVISION`` 0x201 after reset, and the word written right after a
``REVISION`` read is now 0xFFFFFDFE, so that bit 0 leaking into it would
show.

Each new check was seen to fail on a damaged copy of the patched RTL, in
a scratch folder with the simulator: with the change reverted, with the
flag not reset, set on the pin's rising edge only, cleared ahead of a
set, cleared from data bit 5, with the outputs held muted after the
clear, with bit 4 interrupting whatever ``IRQ_ENABLE`` holds, with the
trip needing three synchronized samples, and with bit 0 of ``REVISION``
leaking into the next write. A clear landing in the same cycle as the
last synchronized fault sample was not tested, since SPI timing cannot
place it, and the outputs after a clear by reset were not checked.

The figures below come from the sign-off of the 1.3 configuration in run
``signoff-7`` (``make signoff`` on a clean checkout of ``658e238``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Result
     - Figures
   * - ``bench``
     - pass
     - 12 of 12 runs on the patched RTL
   * - ``coverage``
     - pass
     - lines 98.7%, branches 98.3%
   * - ``mutants``
     - pass
     - 28 of 30 (bar 26), control 20 of 20 (bar 14)
   * - ``gatesim``, synthesized and final netlists
     - pass
     - 24 of 24 runs, 12 on each netlist

Mutant 28 of the draw lies in the new code (``fault_held`` inverted
before the hard mute), and ``mute_fault`` catches it. The survivors are
16 and 29, the same two as in release 1.2.

Power-up from random states
---------------------------

On the chip every flop without a reset powers up at a random value, and
the reset must bring every flop with one to its reset value before the
first SPI frame. The bench's ``power_on`` used to drive ``rst_n`` low as
its first value at time 0. From a random start that is no falling edge,
so an ``always_ff @(posedge clk or negedge rst_n)`` flop is cleared only at
the next edge of its own clock, and ``spi_sclk`` and ``adc_dclk`` give none
during reset. The SPI frame counter, command bits, request words and
toggle then kept their power-up values, and the first frame read 0
(``runs/powerup-1.rst`` traces it). On the chip those flops have a
level-sensitive reset, and sign-off's random starts of the netlists model
that, so the fault was the bench's. The bench now starts ``rst_n`` high
in test mode, where ``rst_n`` drives every reset net of the chip
directly, drops it at 1 ns and leaves test mode at 2 ns, before any clock
edge. Each of the twelve runs then reads every register from 0x00 to 0x15
in its first frames after reset and compares it with its reset value.

``make powerup`` runs the bench from random start values of the whole
chip, six seeds in the event-driven simulator (two-state random start)
and six in Verilator (``+verilator+rand+reset+2``), and ``make
test-powerup`` shows the runs failing on a bench whose reset has no
falling edge (``tests/cases/powerup/no_reset_edge.patch``). Both are in
CI.

Open items
----------

- The ``[[crossing]]`` entry for ``rst_n`` into the SPI frame logic is of
  scheme ``other``: the SPI domain has no reset synchronizer, and its
  release is taken on the frame protocol and not verified structurally.
- ``xcheck`` has not been run on the placed netlist, only on the RTL and
  on the synthesized and final netlists.
- The gate-level runs of ``mutant99`` used the netlists in
  ``build/flow_ref``, a frozen copy of an earlier routed layout. The whole
  sign-off of the final layout (run record "Whole sign-off of the final
  layout") ran the same bench on that layout's netlists again.
- The estimator's terms were removed before its RTL was first committed,
  so no earlier version exists to prove them against; that removal rests
  on reasoning alone.
