Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. A second round of cases (S1 to S4) was
found later by reading the plan alone; their fixes are in the specification
and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update engine flushes bin 200 and reads it; a bin-200 sample
       arriving during the divide takes the old sums and writes them back
       over the clear, so the busiest bin is corrected twice.
     - serious
     - Accumulation pauses while the engine walks and dropped samples are
       counted; every flush clears the result register's valid bit.
     - bench ``update`` (hot bin during a walk, dropped count); estimator
       unit test
   * - R2
     - The feedback NCO added the carrier word once per ADC sample (every
       20 ns), so at 1,000 kHz it ran at 500 kHz and the table was driven
       about 1.5 dB wrong.
     - serious
     - The feedback NCO advances by 2W for each ADC sample taken from the
       FIFO.
     - bench ``workload`` (identity PA at 540 kHz, bin means near zero);
       feedback unit test
   * - R3
     - Magnitude 65,450 gives k = 511 and k+1 wrapped to entry 0, so peaks
       interpolated toward the zero-amplitude entry; filter overshoot could
       leave the 16-bit range.
     - serious
     - Magnitude clamped to 0..65,535 after the filter; the second entry is
       min(k+1, 511), in the model too.
     - precorrector and filter unit tests; the chip's inputs cannot reach
       magnitude 65,408 (full-scale I and Q give 46,341 plus filter
       overshoot), so no bench run can
   * - R4
     - With crystals 100 ppm apart and a fixed step, the link FIFO gains or
       loses 20 samples a second and slips within 0.2 s.
     - serious
     - A rate-tracking loop on FIFO fill trims the step around its SPI
       value; the FIFO is 16 deep.
     - bench ``rate_offset``; interpolator unit test
   * - R5
     - 16-bit counts and 24-bit sums overflow in 1.3 ms on a carrier;
       random power-up contents give a zero count and a divide by zero;
       delay memories start with garbage.
     - serious
     - 12-bit count saturating at 4,095, 26-bit sums, 14-bit error clamp;
       ``u_bins`` cleared after reset and BIST; minimum count at least 1;
       estimator and envelope output wait for their delay memory.
     - bench ``update`` (count saturates at 4,095); estimator unit test;
       gate-level runs from random and all-ones memories
   * - R6
     - BIST started while transmitting collides with precorrector reads and
       capture writes, and March words reach the outputs as gains.
     - serious
     - BIST entry mutes both outputs, sets unity correction and stops all
       traffic; collars hold MEN and BIST_MEN low a cycle either side of
       each BIST_EN edge; correction stays off after BIST.
     - bench ``bist``
   * - R7
     - The SPI frame logic's reset needs ``spi_sclk`` edges, and
       ``spi_cs_n`` rising at the last edge cleared the only copy of the
       word.
     - serious
     - Frame logic reset by ``rst_n`` or ``spi_cs_n`` high; request toggle
       and held words under ``rst_n`` only.
     - bench ``spi_edges`` and ``chip_reset``; SPI unit test
   * - R8
     - A link soft reset reset only the FIFO's write side, so the reader saw
       nine words and stale data; the ADC FIFO had the same fault.
     - serious
     - Each soft reset resets both sides of its FIFO and restarts the rate
       loop or the sample count; an empty FIFO gives zeros and a sticky
       underflow.
     - bench ``link_reset`` and ``fb_reset``
   * - R9
     - Data and ``rfdac_clk`` left through identical paths, so hold at the
       DAC missed by about 1.1 ns at both corners.
     - serious
     - Clock forwarded in phase, a fixed delay on each data bit, one clock
       leaf for registers and clock output, 30 mA pads; the east strip is
       timed alone at both corners.
     - east strip run in ``runs/``; sign-off slack on ``rfdac_data``
   * - R10
     - ``u_bins``, ``u_refdelay`` and ``u_table1`` in one row need more
       than the core width, and the row cuts every north-south route.
     - serious
     - Tables higher on the east side; vertical channels of at least 40 um
       beside every macro column; every macro row checked against the core
       width.
     - floorplan check in CI; global route overflow
   * - R11
     - The unit estimates sum to 34,200 at 16 stages and the stage range
       cannot reach 31,000.
     - serious
     - The first synthesis decides the stage count, and the planned size is
       corrected if still off.
     - first synthesis record in ``runs/``
   * - R12
     - The die estimate left no room for the core ring and pin escape.
     - minor
     - Die side = core + 2 x (320 um + about 40 um).
     - die calculation at RTL freeze
   * - R13
     - Delay 255 plus a fraction needs x[n-256], which shares its address
       with x[n].
     - minor
     - Reads before the write; the newest sample is kept in a register.
     - bench ``exact`` (delays 0, 0.5, 255, 255.5); envelope delay unit test
   * - R14
     - ``old - mu * mean`` on a multiplicative gain makes low bins converge
       about 500 times slower than top bins.
     - minor
     - The amplitude mean is divided by the bin's centre magnitude.
     - estimator model convergence run
   * - R15
     - Hold into the SRAMs is about 1.0 ns on about 1,500 macro inputs and
       the size estimate had no hold cells.
     - minor
     - Delay cells budgeted; hold-cell count recorded per run.
     - placed and routed runs in ``runs/``
   * - S1
     - At a 540 kHz carrier the mixer's image at 1.08 MHz passes the CIC
       with 7.1 dB loss, so measured magnitude swings 0.56 to 1.44 and the
       table learns a false curve.
     - serious
     - A low-pass FIR on I and Q between the CIC and the polar converter
       rejects the image for every medium-wave carrier.
     - bench ``workload`` (540 kHz); feedback unit test at 540 kHz, 1 MHz
       and 1.6 MHz
   * - S2
     - Bins covered 128k to 128k+127 while entry k applies at 128k, so each
       bin's error depended on two entries and the table converged to a
       sawtooth.
     - serious
     - Bins centred on entries: bin = min((magnitude + 64) >> 7, 511),
       divided by that entry's magnitude (32 for bin 0).
     - bench ``update`` (a magnitude 100 above entry 156 lands in bin 157,
       exact update of bin 0); estimator unit test and model convergence run
   * - S3
     - After an update the old table stays active until the swap, the bins
       keep learning the old error, and the next update applies it again.
     - serious
     - Every swap clears the bins and the result register without
       write-back; accumulation resumes after the loop delay.
     - bench ``update`` (swap clears a busy bin); estimator unit test
   * - S4
     - A swap during an update or fill puts unwritten entries on the air and
       reverses the engine's roles partway.
     - serious
     - A swap request is held until the update or fill ends, then applied
       at the next slot boundary.
     - bench ``update`` (swap held during the walk); precorrector unit test

Release 1.2 ECO plan
--------------------

The plan for release 1.2's functional ECO (the ``REVISION`` register and
the spare cells, made on release 1.1's routed layout) was reviewed by
reading it against sign-off's documented checks and the project's own
scan check, before the ECO stages were written. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Failing case
     - Fix
     - Closed by
   * - E1
     - Sign-off's ``[frozen]`` check ignores physical cells, so an
       ``except`` entry for fillers matches nothing and fails; every spare
       flop is a new clock sink and fails ``clock_tree``; ``[[allow]]``
       rows for ties and spares would match no structure finding and fail.
     - Every spare instance is named ``spare_*``; ``[frozen]`` keeps
       placement, pins, pin order, outline and clock tree with
       ``except = ["spare_*"]`` and its reason, no filler entry and no
       allow rows.
     - ``signoff/argentite.toml``; ``frozen`` passed 6 of 6 items in
       ``signoff-6`` and ``release-1.2`` (``runs/release-1.2.rst``)
   * - E2
     - The project's scan check counted every scan flop of the final
       netlist, so the spare flops, off the chains, failed it inside
       ``make signoff``.
     - The check counts the flops named ``spare_*`` apart and holds their
       clock, reset, scan enable and scan input on ties; :doc:`test` lists
       them among the flops on no chain.
     - ``make scan`` passed in ``signoff-6``; ``make test-scan`` fails on a
       spare flop with its clock joined to a clock net and on one stitched
       into a chain
   * - E3
     - A start rebuilt from git history fails in a shallow or exported
       checkout, and one rebuilt by the tree's own flow would synthesize
       the new RTL.
     - The RTL change is committed also as ``eco/revision.diff``, reversed
       on a copy of ``rtl/`` in the build folder, built by the release's
       stages at 8 threads, and the copy's files and the start's final DEF
       are checked against ``eco/start.sha256``; a mismatch stops the
       build and prints both hashes.
     - ``make start`` in ``signoff-6`` (start DEF equal to release 1.1's);
       ``make test-start`` (in CI) fails on a touched copy, a missing and
       an extra source and a wrong DEF
   * - E4
     - A revision bit wired by one Via1 needs new vias and a reroute to
       flip, and the planned site beside the read multiplexer is the
       floorplan's crowded corner.
     - Both tie outputs come up to Metal3 stubs and a Metal3 jumper
       selects the bit; the 16 pairs stand in the register file's rows
       where the ECO found the least cell area, away from that corner.
     - ``revision_ties.txt`` of ``make handoff`` on release 1.2 (16 bits,
       0x0200); ``make test-handoff-ties`` fails on four damaged ties
   * - E5
     - With the ECO's own netlist as ``files.synth``, ``equiv`` compares
       the layout only with its own input, and the ``rtl`` check's random
       cycles practically never read address 0x15.
     - ``files.synth`` is the synthesis of the new RTL; the chip bench
       (``power_on``, ``spi_edges``) and the register file's unit bench
       read ``REVISION``.
     - ``equiv`` and ``rtl`` passed in ``signoff-6``; bench 12 of 12 on the
       RTL and both netlists in ``signoff-6``

E3's reversed diff was replaced in release 1.3 by forward patches (M2
below): ``make start`` and ``make test-start`` no longer exist.

Release 1.3 metal-only ECO plan
-------------------------------

The plan for release 1.3 (the PA fault trip flag from spare cells and
``REVISION`` 0x0201, in metal alone on release 1.2's layout) was read
against sign-off's documented checks, the clock tree's fanout limit and the
project's scan check before the ECO stage was written. Three faults were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Failing case
     - Fix
     - Closed by
   * - M1
     - The trip flag clocked from the nearest ``clk_core`` leaf: the tree
       was built with at most eight sinks a leaf, so a full leaf gets a
       ninth sink and fails the fanout limit, and no clock cell can be
       added in metal. The nearest leaf may also sit behind the
       interpolator's or polar filter's clock gate or in the RF DAC bank's
       tree, and every sink of the chosen leaf moves while fast hold is
       0.026 ns at worst.
     - ``release-1/eco/release-1.3/eco_metal.tcl`` chooses the leaf first: traced
       to the ``clk_core`` pad through no clock gate, multiplexer or RF
       DAC trunk, at most seven sinks, fast hold slack of at least 0.1 ns
       at every sink in func, shift and bist (``leaf_hold.tcl`` on the
       start), and two neighbours of one of the shortest chains on it.
       Then it takes the spare flop nearest that leaf.
     - Leaf ``clknet_leaf_731__017_`` (6 sinks, 0.198 ns) in the ECO log;
       ``make leaf-hold-final`` and sign-off's ``electrical``, ``clocks``
       and ``slack`` in ``signoff-7``
   * - M2
     - Changing ``rtl/`` for 1.3, as release 1.2 did, stops the rebuild of
       1.2's start, and 1.2's ECO would synthesize 1.3's sources and miss
       its DEF hash. It also leaves the requirements' rule for ECOs.
     - ``rtl/`` and ``tb/`` hold release 1.1's sources. Releases 1.2 and
       1.3 are forward patches in ``release-1/eco/release-1.2/`` and
       ``release-1/eco/release-1.3/`` applied to copies in the build folder, each
       with its stages, its record of sources and final DEF, and its own
       sign-off configuration. ``make signoff`` signs off all three.
     - ``make base``, ``make release-1.2`` and ``make release-1.3`` check
       every copy and final DEF against the records (``signoff-7``);
       ``make test-releases`` (in CI) fails on a touched, missing or extra
       source and a wrong DEF
   * - M3
     - The scan check holds every ``spare_*`` flop to its ties and off the
       chains and compares chain lengths with the placement's stitching
       record, so a used spare flop fails it, and splicing into chain 5
       (1,121 flops) breaks the balance within one flop.
     - The ECO writes ``used_spares.txt`` and its own chain record; the
       check holds a listed spare to its chain, its ``clk_core`` leaf and
       the core reset, every other spare cell to its ties, and the chains
       within one flop. The flag joins chain 2 (1,120 flops).
     - ``make scan`` in ``signoff-7`` (chain 2 holds 1,121 flops);
       ``make test-scan`` fails on an unlisted spare on a chain and on
       the listed flop's clock, reset, scan enable or pins moved

Release 2.0 power-recovery plan
-------------------------------

The recovery plan (``doc/power.rst``) was reviewed before any of it is
built, by two readers who had only the requirements, the specification
(``doc/plan.rst``) and the plan, and who ran nothing: one on function and
test, one on timing, implementation and figures. Their findings are
merged below. The plan now carries each fix, and the last column names
the test or run of the implementation that covers it. Their results on
release 2.0 follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Will be covered by
   * - G1
     - A converter stage gated on ``valid[k]`` alone, with ``valid[k+1]``
       in its group: ``valid[k+1]`` loads 1, the gate closes on the next
       edge, and it stays 1 where release 1.3 clears it, so later stages
       load on every edge and the polar filter takes repeated samples.
       The same holds for the filters' and the precorrector's strobes.
     - high
     - Self-clearing valid and strobe bits stay outside their stage's
       gate or are enabled on their set and clear terms together.
     - Lockstep comparison of release 1.3's and the mainline's RTL on
       the workload, every output pin each cycle, with an assertion of
       one strobe a slot
   * - G2
     - A link or feedback soft reset in a cycle where the enables of the
       rate loop, the reference delay or the FIFO read pointers are low
       would leave them uncleared, if the soft resets were synchronous
       clears.
     - high, if synchronous
     - The soft resets reach their domains through the reset
       synchronizers as asynchronous resets (``clock_control``), so they
       need no enable term; the plan requires every gated register to
       keep its asynchronous reset.
     - Lockstep with the ``link_reset``, ``fb_reset`` and ``chip_reset``
       scenarios, each mid-traffic with an access in the first cycle
       after the reset ends
   * - G3
     - A swap requested while an update runs is applied by hardware at
       the first slot after ``update_done``; behind a ``CTRL`` gate on
       the write decode and BIST start alone, the active table and swap
       pending bits never change, and the swap is lost. Self-clearing
       command bits and BIST's stop of estimation and capture have the
       same risk.
     - high
     - Every hardware set and clear term of a configuration register
       joins its enable; the swap state has its own enable.
     - Lockstep scenarios: swap during an update and during a fill, BIST
       started with estimation on and capture armed, each followed by a
       read of every register
   * - G4
     - An enable registered a cycle ahead can disagree with the one it
       replaces: an SPI access to ``u_bins`` in the cycle a sample hits
       the result bin delays the sample a cycle, and the registered
       enable opens one cycle early and loses it.
     - medium
     - Registered enables are built from the next-state terms of the
       following cycle, stalls and arbitration included, and an
       assertion beside each in the RTL checks on every cycle that it
       equals the combinational enable. The testbench is locked, so the
       check lives in the RTL.
     - Those RTL assertions in every bench run on RTL, the ``collisions``
       run with ``u_bins`` reads on hit cycles among them, and in the
       lockstep comparison's scenarios
   * - G5
     - Exactness of the hold conversions rests on five simulations
       (``workload``, ``bist``, ``capture``, ``update``,
       ``collisions``), none of which has a reset alone, a swap during an
       update, a mute or a fault; G2 and G3 would pass them.
     - medium
     - For each gated hold register, a proof on release 1.3's RTL that
       its next state equals its value while the enable is low; an
       undecided proof is a listed miss.
     - The proofs, and the lockstep comparison with resets, mute and
       fault among its traffic
   * - G6
     - The BIST terms of the enables and the enables of the BIST
       controller and collars are timed in no mode if the ``bist``
       constraints hold them by case analysis: a late collar enable at
       the slow corner can skip or repeat a compare edge and report a
       wrong fail bit.
     - high
     - ``bist`` holds only ``scan_en`` and ``test_mode`` by case
       analysis and no gate's enable, so every gating check is timed in
       ``func`` and ``bist`` at both corners.
     - Sign-off's ``slack`` (gating checks) in ``bist`` at slow and fast,
       with a gating check on every gate; bench run ``bist`` on the final
       netlist
   * - G7
     - Scan links and macro inputs cross from ungated to gated subtrees;
       at the fast corner the scan-link budget left 0.029 ns beside
       release 1.3's 0.071 ns of skew, which a gate's extra delay can
       eat, and hold fails in shift.
     - medium
     - Skew limits and the macro hold budget are derived again from the
       gated layout, with gated sinks a group of their own; shift-mode
       hold misses are mended by delay cells, counted against release
       1.3's.
     - ``make clock-report`` at both corners; sign-off's ``slack`` in
       ``shift`` at fast; the scan shift check through all six chains
   * - G8
     - The targets broke the plan's own rounding rule (33.0 and 18.0 for
       32.421 and 17.494), and the M1 and M8 savings exceeded their
       flops times the stated idle power.
     - medium
     - Targets 32.5, 7.5 and 17.5 mW by the rule; the idle power is
       given per flop cell (3.864 and 4.056 uW), which explains M1 and
       M8; the 9.0 mW in the introduction is named as the ungated tree
       of the 9.5 mW clock figure.
     - ``make -f tests/power/power.mk breakdown`` on the named run gives
       the same tables
   * - G9
     - Only M4's inexact saving was held out of the margin; other
       pipeline groups (precorrector product, rate loop sums, capture
       port A, collar read data) count in the targets.
     - medium
     - The plan states the split: 5.85 mW from exact conversions, 9.39
       mW from pipeline groups (5.11 in M4); the targets need 66% of the
       whole.
     - Lockstep comparison, every SPI read word each cycle
   * - G10
     - A gated synchronizer drops requests and fails sign-off's crossing
       check; ``raw_sample`` gated on ``fifo_rd`` was suspected of
       leaving the mixer non-zero between items.
     - medium
     - No synchronizer is gated. ``raw_sample`` already holds between
       pops, and the mixer's zero comes from its own ungated ``keep``
       strobe (``feedback_demod``).
     - Sign-off's ``crossings``; lockstep on the workload
   * - G11
     - A new flop that registers an enable without a reset leaves its
       gate latch unknown after reset.
     - low
     - Every new enable flop is reset asynchronously.
     - The four-state output check after reset
   * - G12
     - The phase latency of 13 cycles was stated, not measured.
     - low
     - The latency check runs on the mainline's RTL and netlists.
     - ``tests/latency`` on RTL, synthesized and final netlists
   * - G13
     - The saving model leaves out terms on both sides: balancing delay
       on ungated branches, split leaves and the enable logic raise
       power, so the estimate is not a floor.
     - medium
     - The estimate is checked on a trial layout of the gated netlist
       with the same breakdown before the targets are held; a leaf keeps
       at most eight sinks.
     - Trial placement and clock tree of the gated netlist, its power
       broken down as in ``runs/power-1.rst``
   * - G14
     - Clock and sequential targets named no report or grouping.
     - low
     - Sign-off reports ``clock_power_mw`` and ``sequential_power_mw``,
       with clock gate cells in the clock group; the three targets
       become goals in the mainline's configuration only.
     - Sign-off's ``goals`` in ``make signoff``; ``record`` on
       ``argentite-1.1`` to ``-1.3`` in ``make signoff-1``
   * - G15
     - The area effect of 92 gates, their enable logic and registered
       enables is not derived, against the fixed die.
     - low
     - The gated netlist's cell area is compared with release 1.3's
       after synthesis, before the floorplan.
     - Synthesis cell count and ``make check-floorplan`` (utilization
       at most 60%)

Two points the readers could not judge from the documents stayed open
for the implementation: whether each macro holds its read data between
reads and during writes, and how far each multi-sink gate's sinks spread
in the layout. The first is answered in :doc:`power` (Macro read data):
the gated registers load on the edge after each read and need no hold
of the macro output. The second is measured by ``make clock-report``.

Results on release 2.0:

- G1, G3, G9, G10: ``make lockstep`` compared release 1.3's RTL and
  release 2.0's on the twelve bench runs and ten scenarios (swaps during
  an update and a fill, BIST with estimation and capture running, each
  reset alone, mute and fault, random traffic) at every pin each cycle
  and every SPI read word: no mismatch in 22 runs. It fails on ``CTRL``
  without its BIST term, on the capture gate on ``armed`` alone and on a
  changed register (``make test-lockstep``). The RTL carries one-strobe
  assertions (``one_strobe_per_slot``, ``output_strobe_single``,
  ``done_pulse_one_edge``, ``cap_ack_one_edge``), each seen failing on a
  broken enable.
- G2, G11: every gated register kept its asynchronous reset, and the new
  enable flops are reset; sign-off's four-state and gate-level runs and
  the lockstep's reset scenarios pass.
- G4: no enable equals a registered copy of the combinational one. The
  deep loads (the bin accumulator's sums, the update engine's arithmetic,
  the reference delay's pair) sit behind a gate on a shallow superset,
  whose state part is registered a cycle ahead with an assertion that it
  equals its next-state term, and a second assertion that the gate is open
  whenever the registers load (``sums_window_ahead``,
  ``sums_enable_covers_take`` and their likes), each seen failing once.
- G5: ``make hold-proofs`` proved 55 of 55 hold groups on release 1.3's
  RTL, two of them on states reached from reset with an invariant proved
  from reset.
- G6, G7: ``make gating-report`` times every gate's enable in ``func`` and
  ``bist`` at slow (worst 1.591 ns); sign-off times them at both corners.
  The skew limits were derived again from the gated layout and are
  unchanged; the reference delay macro's inputs bind the hold budget, and
  the routed hold stage pads them (``runs/power-2.rst``).
- G12: phase latency 13 cycles on RTL, synthesized and final netlists.
- G13, G14: the trial layout's breakdown (``runs/power-2.rst``) and
  sign-off's goals.
- G15: the gated netlist has fewer cells than release 1.3's (synthesis,
  ``runs/release-2.0.rst``).
