Register file
=============

The register file holds the configuration registers and the status flags,
and performs every SPI access in the core clock domain. It takes one request
at a time from the SPI slave, applies it to a register or forwards it to a
memory window, and returns the read data with an acknowledge toggle. The
register map, its reset values and the memory windows are given in the
Argentite-EXC interface guide, sections Register map and Memory windows.
This page describes how the unit implements them and settles the points
that the guide leaves open.

Ports
-----

Every port is on ``clk``, except ``req_toggle`` and the held words, which
come from the ``clk_spi`` domain.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and core reset (synchronized ``rst_n``).
   * - ``req_toggle``
     - in
     - 1
     - Request toggle from the SPI slave, asynchronous.
   * - ``req_write``, ``req_addr``, ``req_wdata``
     - in
     - 1, 16, 32
     - Held words of the request, stable while a request is pending.
   * - ``ack_toggle``
     - out
     - 1
     - Changes when an access completes.
   * - ``rsp_rdata``
     - out
     - 32
     - Read data, stable from the change of ``ack_toggle`` until the next
       request is copied.
   * - ``tbl_req``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata``
     - out
     - 1, 1, 10, 32
     - Table window request. ``tbl_addr`` [9] is 0 for the shadow table and 1
       for the active table, [8:0] is the entry.
   * - ``tbl_ack``, ``tbl_rdata``
     - in
     - 1, 32
     - One-cycle acknowledge, with read data in the same cycle.
   * - ``bin_req``, ``bin_addr``
     - out
     - 1, 10
     - Bin window read. ``bin_addr`` [9:1] is the bin, [0] the half.
   * - ``bin_ack``, ``bin_rdata``
     - in
     - 1, 32
     - As for the tables.
   * - ``cap_req``, ``cap_addr``
     - out
     - 1, 11
     - Capture window read. ``cap_addr`` [10] is 0 for the reference buffer
       and 1 for the feedback buffer.
   * - ``cap_ack``, ``cap_rdata``
     - in
     - 1, 32
     - As for the tables.
   * - ``bist_active``
     - in
     - 1
     - Memory BIST owns the macros.
   * - ``cfg_*``
     - out
     -
     - Register fields, one port per field, straight from the registers.
   * - ``cmd_*``
     - out
     - 1
     - Command pulses, one cycle long.
   * - ``sts_*``
     - in
     -
     - Status from the units, read live or collected in ``STATUS``.
   * - ``irq_pending``
     - out
     - 1
     - Any enabled ``STATUS`` bit 0 to 9 is set.

Access sequence
---------------

``req_toggle`` passes a ``sync_2ff``. An access is pending while the
synchronized toggle differs from ``ack_toggle`` and no access is in
progress. It then runs in these steps.

#. In the first cycle the unit copies ``req_write``, ``req_addr`` and
   ``req_wdata`` into its own registers. This copy is the only use of the
   held words, and it is enabled by the synchronized toggle.
#. In the second cycle the copied address is decoded. A register access
   completes here. A write updates the register, and a read loads the
   register's value into the response word. An access that is refused or
   falls on no register also completes here.
#. A forwarded window access raises ``tbl_req``, ``bin_req`` or ``cap_req``
   in the third cycle and holds it, with address and write data, until the
   one-cycle acknowledge. Read data is taken in the acknowledge cycle and
   the request falls in the next. A responder must raise its acknowledge
   only while its request is high.
#. When the access completes, ``ack_toggle`` changes.

A register access is answered 2 cycles after the synchronized toggle
changes, and a window access 2 + N cycles after it, where N is the number
of cycles from the request to its acknowledge. To meet the 40-cycle answer
time, every window responder must acknowledge within 38 cycles.

The response word and the write data word are one register. It holds the
write data from the copy until the access ends, and the read data from then
until the next copy. ``tbl_wdata`` and ``rsp_rdata`` are both driven from
it. A write leaves it unchanged, and the SPI slave reads it only after a
read.

Address decoding
----------------

.. list-table::
   :header-rows: 1

   * - Word address
     - Read
     - Write
     - Read, BIST active
     - Write, BIST active
   * - 0x0000 to 0x0014
     - register
     - register
     - register
     - register
   * - 0x1000 to 0x11FF
     - forwarded
     - forwarded
     - 0
     - refused
   * - 0x1200 to 0x13FF
     - forwarded
     - refused
     - 0
     - refused
   * - 0x2000 to 0x23FF
     - forwarded
     - refused
     - 0
     - refused
   * - 0x3000 to 0x37FF
     - forwarded
     - refused
     - 0
     - refused
   * - any other
     - 0
     - ignored
     - 0
     - ignored

A refused write is not forwarded and sets ``STATUS`` [9]. A read that
returns 0 during BIST sets no flag. ``bist_active`` is sampled in the
decode cycle. BIST can only be started by an access to this unit, and the
unit runs one access at a time, so a forwarded access never overlaps the
start of BIST.

The window ports take the low address bits unchanged: ``tbl_addr`` and
``bin_addr`` are address [9:0] and ``cap_addr`` is address [10:0].
``tbl_write`` is 1 only for a write to the shadow table.

Status and interrupt
--------------------

``STATUS`` bits 0 to 3 and 6 to 9 are sticky. Each is set by its source as
below and cleared by writing 1 to it. If a set and a clearing write fall in
the same cycle, the bit stays set, so no event is lost.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Kind
     - Sets the bit
   * - 0
     - ``sts_link_underflow``
     - pulse
     - in every cycle it is high
   * - 1
     - ``sts_link_overflow``
     - level
     - on its rising edge
   * - 2
     - ``sts_adc_overflow``
     - level
     - on its rising edge
   * - 3
     - ``sts_adc_overrange``
     - pulse
     - in every cycle it is high
   * - 6
     - ``sts_update_done``
     - pulse
     - in every cycle it is high
   * - 7
     - ``sts_cap_done``
     - level
     - on its rising edge
   * - 8
     - ``sts_bist_done``
     - level
     - on its rising edge
   * - 9
     - refused write
     - internal
     - in the decode cycle

A level source sets its bit only on its rising edge, so you can clear the
bit, and with it ``irq``, while the source stays high. The bit is set again
at the next rising edge, for example after the next capture or BIST run.

Bits 4 (``sts_fault``) and 5 (``sts_muted``) and bits 16 to 21 are live.
``irq_pending`` is the OR of ``STATUS`` [9:0] and ``IRQ_ENABLE`` [9:0], bit
by bit, and includes the two live bits. It is combinational, and
``output_control`` registers it onto ``irq``.

Commands
--------

Writing 1 to a command bit gives a one-cycle pulse on its port in the cycle
after the decode cycle. Several bits written together give simultaneous
pulses. Command bits read as 0.

.. list-table::
   :header-rows: 1

   * - Register bit
     - Port
   * - ``UPDATE`` [0]
     - ``cmd_update``
   * - ``UPDATE`` [1]
     - ``cmd_fill``
   * - ``UPDATE`` [2]
     - ``cmd_swap``
   * - ``UPDATE`` [3]
     - ``cmd_bin_clear``
   * - ``CAPTURE`` [8]
     - ``cmd_cap_arm``
   * - ``BIST`` [0]
     - ``cmd_bist_start``

Writing 1 to ``BIST`` [0] also clears ``CTRL.correct_en`` in the decode
cycle. It stays clear until you write ``CTRL`` again. A write to ``CAPTURE``
sets the source fields whether or not it arms the capture.

Counter
-------

``SAMPLE_COUNT`` counts the cycles in which ``sts_sample_taken`` is high
and wraps at 2^32. A write of any value clears it. A sample taken in the
cycle of the clearing write is counted, so the register reads 1 after such
a write. The counter is a core register and keeps its value through a link
soft reset, during which no samples are taken.

Configuration outputs
---------------------

Every ``cfg_*`` port is the register field that the interface guide names
for it, driven straight from its flip-flops. ``cfg_min_count`` carries
``EST_CFG`` [27:16] as written, and the estimator treats 0 as 1.
``cfg_link_reset`` and ``cfg_fb_reset`` are the ``SOFT_RESET`` bits. The
clock and reset block synchronizes them into their domains.

Reset
-----

``rst_n`` sets every register to its reset value, clears the sticky bits,
the counter, the command pulses and the window requests, and sets
``ack_toggle`` to 0. The SPI slave's ``req_toggle`` is cleared by the same
chip reset, so no access is pending when the reset ends. Soft resets do not
affect this unit. Its registers keep their values, and registers that the
interface guide places in a soft-reset domain (``STEP_NOW``,
``LINK_STATUS``, ``DROPPED``) read their reset values because their sources
are held in reset.

Settled points
--------------

The interface guide leaves these open. The unit behaves as follows, and the
unit tests check each of them.

* A level source sets its ``STATUS`` bit on its rising edge.
* A set and a W1C clear in the same cycle leave the bit set.
* A sample taken in the cycle of a ``SAMPLE_COUNT`` clear is counted.
  ``SAMPLE_COUNT`` is not cleared by a link soft reset.
* A window read during BIST returns 0 and does not set ``STATUS`` [9].
* Command bits read as 0.
* A read whose answer has not reached the SPI slave by frame bit 31 returns
  0 (see the SPI slave page).
* ``cfg_min_count`` passes 0 through, and its user treats 0 as 1.
