Memory BIST
===========

One controller, ``u_mbist_ctrl``, tests all seven macros in parallel at the
core clock through their BIST ports. It runs March C- over addresses 0 to
1023 on port A of every macro, then on port B of the four two-port macros.
The controller drives a narrow bus to the collars, one collar in each
memory wrapper (see :doc:`memories`). Each collar turns a bus operation into
a macro access, expands the one-bit data background to the word, compares
the read data itself and keeps a sticky fail bit. Only 15 nets leave the
controller and one comes back from each macro.

You start a run by writing 1 to ``BIST[0]`` (see :doc:`../interface`). The
register map turns the write into a one-cycle ``start`` pulse.

Algorithm
---------

March C- has six elements. Each element visits every address in the order
shown and applies its operations to one address before moving to the next.
``w0`` writes the all-zero word, ``r1`` reads and expects the all-one word.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

That is 10 operations an address, one each cycle, so a pass over 1024
addresses takes 10,240 cycles. A collar skips every address at or above
its macro's depth: the bus operation then does nothing in that macro. The
256-word and 512-word macros sit idle for part of each element, which keeps
every macro on the same schedule.

The background is solid (every bit of a word equal), so the test finds
stuck-at, transition and address decoder faults and coupling faults between
words, but not a bridge between two bits of one word.

Sequence
--------

Edges are counted from edge S, the edge that samples ``start``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - S
     - ``active`` and ``busy`` rise, ``done`` and ``fail`` clear, the cycle
       count restarts
   * - S+4
     - ``mode`` rises, with ``port_b`` low
   * - S+8
     - first operation of the port A pass
   * - S+10,247
     - last operation of the port A pass
   * - S+10,254
     - ``port_b`` rises
   * - S+10,258
     - first operation of the port B pass
   * - S+20,497
     - last operation of the port B pass
   * - S+20,504
     - ``fail`` takes the collars' fail bits, ``mode`` falls
   * - S+20,508
     - ``active`` and ``busy`` fall, ``done`` rises, ``done_pulse`` is high
       for one cycle, ``cycles`` reads 20,508

A run therefore takes 20,508 cycles from start to done, within the
specification's limit of 25,000. ``start`` is ignored while a run is busy.
``model/bist.py`` derives the same schedule, and the unit testbench
``tests/units/mbist_tb.sv`` measured 20,508 cycles in every run of its
``pass``, ``fault`` and ``reset`` tests.

Every unit that uses a memory stops its traffic while ``active`` is high,
and the output control mutes both outputs. The four cycles between S and
S+4 let them finish what they have in flight.

Controller ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and core reset.
   * - ``start``
     - in
     - 1
     - One-cycle start request.
   * - ``active``
     - out
     - 1
     - High from S to S+20,508. The rest of the core mutes and stops memory
       traffic while it is high.
   * - ``busy``
     - out
     - 1
     - Equal to ``active``, for the status register.
   * - ``mode``, ``port_b``
     - out
     - 1
     - Bus: macros in BIST mode, and the port under test.
   * - ``op_valid``, ``op_write``
     - out
     - 1
     - Bus: one operation this cycle, and whether it writes.
   * - ``addr``
     - out
     - 10
     - Bus: word address.
   * - ``data``
     - out
     - 1
     - Bus: the bit written to every bit of the word, or the bit a read
       expects in every bit.
   * - ``collar_fail``
     - in
     - 7
     - Sticky fail bits of the collars.
   * - ``done``
     - out
     - 1
     - High from the end of a run until the next start.
   * - ``done_pulse``
     - out
     - 1
     - High for the one cycle in which ``done`` rises.
   * - ``fail``
     - out
     - 7
     - Per macro, 1 for a failed macro, held until the next start. Bit 0 to
       6: ``u_table0``, ``u_table1``, ``u_bins``, ``u_refdelay``,
       ``u_envdelay``, ``u_capref``, ``u_capfb``.
   * - ``cycles``
     - out
     - 16
     - Edges from S to the edge at which ``done`` rises, held until the
       next start.

Collar
------

Every bus signal leaves the controller from a register and enters the
collar into a register, so the bus may run the length of the core in one
cycle. An operation on the bus in the cycle after edge k reaches the macro
pins after edge k+1 and is performed at edge k+2. For a read, the collar
registers DOUT at edge k+3, without logic between the pins and the
register other than the port select of a two-port macro, and compares the
word with the expected background at edge k+4.

The collar keeps three registers for each port that follow the bus
``mode`` and port select one, two and three edges late. The middle one
drives BIST_EN. The functional MEN of the port is forced low while the
first or the third is high. A BIST access is let through only while the
bus and the first two registers all select the port. With ``mode`` rising after edge M,
BIST_EN changes between edges M+2 and M+3. The functional MEN is low at
edge M+2, and no BIST access happens at M+2 or M+3. With ``mode`` falling
after edge F, BIST_EN changes between F+2 and F+3, no BIST access happens
after F, and the functional MEN is low at F+3. A functional access is let
through again from edge F+4, the edge at which ``active`` falls.

The fail bit is cleared while ``mode`` is low and set by any read that
differs from the background in any bit. It holds across the change from
port A to port B.
