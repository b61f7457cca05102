=========================
Harderwijk-PLC interface
=========================

This document gives everything that can be seen at the ports and registers of ``harderwijk``. The
behaviour behind it is in the specification. Widths marked † depend on ``LANES`` and are given for
``LANES`` = 2, the value built in (``VERSION`` bits [7:0] read it).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 12 12 8 41

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 0.709 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift
     - south
     - scan chains
   * - ``pa_data``
     - in
     - 512 †
     - ``clk_core``
     - west
     - plane A lane *l* on bits [64 *l* + 63 : 64 *l*]
   * - ``pa_valid``, ``pa_start``
     - in
     - 8 †, 8 †
     - ``clk_core``
     - west
     - beat valid, header beat
   * - ``pa_credit``, ``pa_link``
     - out
     - 8 †, 8 †
     - ``clk_core``
     - west
     - credit pulse, link ready
   * - ``pb_data``, ``pb_valid``, ``pb_start``, ``pb_credit``, ``pb_link``
     - as ``pa_``
     - as ``pa_``
     - ``clk_core``
     - east
     - plane B
   * - ``eg_data``
     - out
     - 1,024
     - ``clk_core``
     - north
     - stream *s* on bits [256 *s* + 255 : 256 *s*]
   * - ``eg_header``
     - out
     - 256
     - ``clk_core``
     - north
     - stream *s* on bits [64 *s* + 63 : 64 *s*]
   * - ``eg_valid``, ``eg_last``
     - out
     - 4, 4
     - ``clk_core``
     - north
     - word valid, last word of a cell
   * - ``eg_ready``
     - in
     - 4
     - ``clk_core``
     - north
     - the receiver takes the word
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``clk_reg``
     - south
     - request, 1 for a write
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - ``clk_reg``
     - south
     - address, write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - south
     - acknowledge, read data

Top lane *l* (0 to 4 × ``LANES`` − 1) of a plane belongs to slice *l* / ``LANES``, lane *l* mod ``LANES``
of that slice, and carries only that slice's flows. Egress stream *s* carries the releases of slice *s*.
At the top ports the ``pa_`` and ``pb_`` signals have 285 ps and 355 ps of external delay, ``eg_`` 320 ps
and ``reg_`` 4 ns, against their own clocks. In ``shift`` every port has 4 ns.


Cell format
===========

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [31:0]
     - payload CRC-32 (IEEE 802.3, reflected, initial value and final XOR 0xFFFFFFFF)
   * - [47:32]
     - sequence number
   * - [57:48]
     - flow, whose bits [9:8] select the slice and egress stream and [7:0] the local flow
   * - [63:58]
     - zero, ignored on input

Payload byte *k* (0 to 127) is lane beat 1 + *k*/8, bits [8(*k* mod 8)+7 : 8(*k* mod 8)], and egress word
*k*/32, bits [8(*k* mod 32)+7 : 8(*k* mod 32)].


Lane protocol
=============

Each lane of each plane is a credit-based stream on ``clk_core``.

* ``pa_valid`` marks a beat and ``pa_start`` marks a header beat (it counts only with ``pa_valid``).
  A cell is 17 valid beats, the header first, and its beats may be separated by cycles without
  ``pa_valid``.
* The fabric may start a cell only while it holds a credit, and starting a cell spends one.
  ``pa_credit`` is a one-cycle pulse that returns one credit.
* ``pa_link`` is low from reset until the slice has cleared its bitmaps and flow state. While it is low
  the fabric holds no credits and abandons any cell in progress, and the lane ignores every beat.
* In the three cycles after ``pa_link`` rises the lane sends three ``pa_credit`` pulses, and it ignores
  beats until the next ``pa_start``.
* A ``pa_start`` before the 17th beat cuts the cell short. The short cell is a bad copy (counted in
  ``BAD_CRC``, with a loss event) and returns its credit, and the new header starts the next cell.
* Valid beats after the 17th and before the next ``pa_start`` are ignored.

A credit returns when the copy's staging buffer frees. That happens when the copy is discarded, or, if
it is kept, when its last word has been written into the cell buffer.

Fabric turnaround
-----------------

The fabric's turnaround is the number of cycles from a ``pa_credit`` pulse at the port to the
``pa_start`` that may use it. The unit is specified for a turnaround of 4 cycles, and the testbench's
fabric model uses exactly 4. A pulse high in cycle *c* allows ``pa_start`` high in cycle *c* + 4 or later,
so after ``pa_link`` rises in cycle *r* the first start may come in *r* + 5.

Three credits sustain the lane rate as follows. A lane at full rate ends cell *k* in cycle *T* and would
start cell *k* + 3 in *T* + 35. Cells *k* + 1 and *k* + 2 hold the other two buffers, so cell *k* + 3
needs cell *k*'s credit, which must leave by *T* + 35 − 4 = *T* + 31. A discarded copy returns its credit
about 5 cycles after its last beat and a kept copy about 10 cycles after, without contention. With every
lane aligned, the copies queue for the filter (one grant a cycle, none in the cycle of a bitmap write)
and for the write bus (one wave in 4 cycles), and the last kept copy's credit leaves within about
15 cycles † of its last beat, inside the bound (about 28 at ``LANES`` = 4).


Egress streams
==============

Each of the four streams is a valid/ready stream on ``clk_core``.

* A word moves in a cycle in which ``eg_valid[s]`` and ``eg_ready[s]`` are both high.
* A cell is four words in order, and ``eg_last[s]`` is high on the fourth. ``eg_header`` carries the
  cell's header with the first word and holds it through the fourth.
* The unit sends one word a cycle while ``eg_ready`` is high.
* Once ``eg_valid`` is high, the word, header and ``eg_last`` stay unchanged until the word moves. The
  receiver must accept cycles without ``eg_valid`` between the words of a cell.
* ``eg_ready`` may change in any cycle.
* The header holds the 10-bit flow {*s*, local flow}, the sequence number and a CRC computed by the unit
  over the payload sent. A hole is a cell like any other, with an ODU-AIS payload.
* Within one open period of a flow, cells and holes leave in sequence order, each number once. A rebase
  makes the sequence number jump. Across a close or a core reset a cell can leave twice or not at all.

While ``eg_ready[s]`` is low, slice *s* stops releasing once its four release credits are spent. Its
cells then leave late, and a flow that keeps arriving meanwhile runs out of window, so its copies are
discarded and counted. The lateness bounds of the specification hold with ``eg_ready`` high.

A core reset abandons a cell in progress. The first word after the reset is the first word of a cell,
so the receiver must take the same reset.


Register port
=============

The register port is a four-phase handshake on ``clk_reg``.

1. The host sets ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, and then raises
   ``reg_req``.
2. The unit performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The unit lowers ``reg_ack``. The host may then start the next access.

The unit takes the address, ``reg_write`` and the write data in the first ``clk_reg`` cycle in which
``reg_req`` is high and the port is idle, and the host holds them stable until ``reg_ack`` falls.
``reg_ack`` and ``reg_rdata`` are loaded together, so ``reg_rdata`` is stable while ``reg_ack`` is high.
``reg_ack`` stays high until the host has lowered ``reg_req`` and the core has seen it fall, and a new
request is taken only after that. A read takes about 4 ``clk_reg`` cycles plus the answer time of its
block, which is longer while the block clears after a reset or, for memory-backed registers, waits for a
free port cycle.

``reg_addr[15:12]`` selects the block. Code 0 is the top, 1 to 4 are slices 0 to 3, and 8 is the
assembler. Other codes answer 0 one cycle later and ignore writes. Addresses in a block that no register
uses also read 0 and ignore writes. Every access is acknowledged. A write to a read-only register is
ignored unless the table says otherwise, and a write-only register reads 0.


Register map
============

Top
---

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 8 18 32

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - [31:0]
     - RO
     - 0x48574C43
     - unit identifier
   * - 0x0001
     - ``VERSION``
     - [7:0], [31:16]
     - RO
     - ``LANES``, 0x0001
     - lanes per plane per slice, version
   * - 0x0002
     - ``TIME``
     - [15:0]
     - RO
     - 0
     - ``time_now``, counting ``clk_core`` cycles (the slices' copy runs two cycles behind)
   * - 0x0003
     - ``SCRATCH``
     - [31:0]
     - RW
     - 0
     - no effect
   * - 0x0004
     - ``SENSOR_CTRL``
     - [0]
     - RW
     - 0
     - 1 raises the sensor's enable and starts a conversion every 1,024 ``clk_sensor`` cycles
       (20.3 µs), the first 1,024 cycles after the enable, while none is running. 0 abandons a
       conversion.
   * - 0x0005
     - ``SENSOR_RESULT``
     - [9:0], [30:16], [31]
     - RO
     - 0
     - last code, results counted (wrapping), set at the first result. Updated on each rising edge of
       the sensor's done output.

Slices
------

Slice *n* (0 to 3) starts at 0x1000 + 0x1000 *n*. The addresses below are for slice 0.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 12 10 34

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x1000
     - ``DELAY``
     - [9:0]
     - RW
     - 564
     - D in ``clk_core`` cycles. A written value below 282 is stored as 282 and one above 846 as 846.
   * - 0x1001
     - ``STATUS``
     - [0], [1]
     - RO
     - 0, 0
     - links up (clear done, set about 263 cycles after reset), close busy
   * - 0x1002
     - ``CLOSE``
     - [7:0]
     - WO
     -
     - local flow to close, ignored while close busy
   * - 0x1010
     - ``KEPT``
     - [31:0]
     - RO, write clears
     - 0
     - kept copies, rebases included
   * - 0x1011
     - ``DUPLICATES``
     - [31:0]
     - RO, write clears
     - 0
     - copies of a number that had arrived
   * - 0x1012
     - ``WINDOW_DISCARDS``
     - [31:0]
     - RO, write clears
     - 0
     - copies outside the window, not a rebase
   * - 0x1013
     - ``SLICE_DISCARDS``
     - [31:0]
     - RO, write clears
     - 0
     - copies of another slice's flow
   * - 0x1014
     - ``BAD_CRC``
     - [31:0]
     - RO, write clears
     - 0
     - bad or cut-short copies
   * - 0x1015
     - ``LATE_OVERFLOW``
     - [31:0]
     - RO, write clears
     - 0
     - late copies discarded for a full late store
   * - 0x1016
     - ``HOLES``
     - [31:0]
     - RO, write clears
     - 0
     - holes released
   * - 0x1017
     - ``REBASES``
     - [31:0]
     - RO, write clears
     - 0
     - rebases
   * - 0x1018
     - ``CLOSED_DISCARDS``
     - [31:0]
     - RO, write clears
     - 0
     - copies of a closing flow
   * - 0x1100 to 0x11FF
     - ``FLOW_STATE``
     - [15:0], [16], [17]
     - RO
     - 0
     - E, open, closing of local flow ``addr[7:0]`` (0 after the clear)

The counters are 32 bits and wrap. Every completed copy is counted once, in ``KEPT``, ``DUPLICATES``,
``WINDOW_DISCARDS``, ``SLICE_DISCARDS``, ``BAD_CRC``, ``LATE_OVERFLOW`` or ``CLOSED_DISCARDS``.
``REBASES`` and ``HOLES`` count events besides them.

Assembler
---------

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 12 8 34

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x8000 to 0x83FF
     - ``FRAME_PHASE``
     - [13:0], [21:14], [22]
     - RW
     - 0
     - byte offset (0 to 15,295) and frame count of sequence number 0, top bit of the last released
       sequence number, for stream ``addr[9:8]`` and local flow ``addr[7:0]``. A written offset of
       15,296 or more is stored less 15,296, and bits [31:23] read 0.
   * - 0x8400 to 0x87FF
     - ``FILLS``
     - [31:0]
     - RO
     - 0
     - holes filled, per stream and flow as above
   * - 0x8800 to 0x8BFF
     - ``LOSSES``
     - [31:0]
     - RO
     - 0
     - loss events, per stream and flow
   * - 0x8C00
     - ``COUNTER_CLEAR``
     - [9:0], [16], [17]
     - WO
     -
     - {stream, flow}, clear fills, clear losses (neither bit set changes nothing)
   * - 0x8C01 to 0x8C04
     - ``LOSS_OVERFLOW``
     - [31:0]
     - RO, write clears
     - 0
     - loss events not counted for a full queue, streams 0 to 3

The three tables are memories, cleared to zero in the 256 cycles after reset. An access in that time
waits until the clear ends. Write the ``FRAME_PHASE`` entry of a flow before it starts, with bit [22] set
to bit 15 of the sequence numbers that the flow will release next (0 for a flow that starts below
32,768).


Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``FRAME_PHASE`` write and a release of the same stream (wrap update)
     - Serial. A release reads its entry as it enters the assembler and writes it back two cycles later,
       and a register access waits while its stream has a release in that read-modify-write. A write that
       lands before a release's read is used by that release, whose wrap test compares against the
       written bit [22]. A write that arrives while a release is in flight is applied after the
       write-back and replaces the updated entry.
   * - ``COUNTER_CLEAR`` and a fill or loss of the same entry
     - Ordered in the update pipeline. Updates started before the clear are cleared, and updates started
       after it count from zero. Loss events still queued when the clear starts are counted after it.
   * - ``FILLS`` or ``LOSSES`` read and an update
     - The read passes through the update pipeline and returns every update started before it.
   * - Write to a slice counter and an event in the same cycle
     - The counter is cleared and the event counted, so it reads 1.
   * - Write to ``LOSS_OVERFLOW`` and an overflow in the same cycle
     - The clear wins, and the overflow is not counted.
   * - ``FLOW_STATE`` read and the release engine
     - The read uses a cycle in which the flow-state memory neither writes nor fetches a head, and
       returns E as stored then. A release in progress whose E write comes later is not seen. Bit [17]
       shows the close as it stands in that cycle.
   * - Hole toggle and a copy of the same number
     - Both pass through the filter's pipeline, hole toggles first, and the number leaves as a hole
       either way. If the toggle goes first the copy counts as a duplicate. If the copy goes first it is
       kept into the late store and dropped when E passes it, and the toggle, finding the number
       arrived, flips nothing. Within the skew limit no such copy exists.
   * - A copy and the E write of its flow in the same cycle
     - The copy is judged against the old E. A copy of a number that has just left as a hole is kept
       into the late store and dropped at the flow's next E update.
   * - ``CLOSE`` and copies of that flow
     - The flow counts as closing from the cycle after the write reaches the slice. A copy decided before
       that is kept and later dropped, and a copy decided after it is counted in ``CLOSED_DISCARDS``. A
       release that starts in the first cycle of the close completes, and from the second cycle on no
       cell or hole of the flow leaves. A copy that is judged after the close completes opens
       the flow afresh.
   * - ``CLOSE`` while a close is busy
     - Ignored. ``STATUS`` bit 1 shows the busy close.
   * - Two copies of one cell in the same cycle (one per plane)
     - The filter grants them one after the other, round robin over the lanes. The first is kept and the
       second counts as a duplicate. Which plane's copy is kept is free.
   * - ``DELAY`` write and cells in the slice
     - Queued cells keep their deadlines. A copy takes the value in force in its word stage (*T* + 3
       without contention, where *T* is the cycle of its last beat). After a decrease, new cells wait
       behind older ones, within the lateness bound of the specification.
   * - Register request and a partition in reset or clearing
     - The acknowledge waits until the partition has finished its clear.
   * - Register handshake and ``rst_core_n``
     - An open handshake is served once after the release, and the host sees one ``reg_ack``. An access
       acknowledged before the reset and still held by the host is served again.
   * - Register write open while ``rst_core_n`` is released and the host still holds ``reg_req``
     - The write takes effect after the release. If ``reg_req`` fell more than 2.5 ``clk_reg`` cycles
       before the release it does not, and in between either outcome is allowed.
   * - ``rst_core_n`` and ``rst_reg_n`` together during an open write
     - The write may or may not take effect, because the core can serve the open write once after its
       own earlier release before the host side's flag clears. The host sees no ``reg_ack`` for it.
   * - Register handshake and ``rst_reg_n``
     - The handshake is abandoned and ``reg_ack`` falls. An access that the core has started completes
       (a write takes effect) without an acknowledge, and the next request waits until the core is idle.
