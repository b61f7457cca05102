=========================
Harderwijk-PLC interface
=========================

``harderwijk`` takes ODU cells from two fabric planes on credit-based lanes, sends the merged flows out on
four valid/ready egress streams and is configured through an asynchronous four-phase register port. This
document gives everything that can be seen at its ports and registers. The behaviour behind it is in the
specification, and the physical side (pin places, port budgets, clocks and power) is in the integration
notes. Widths marked † depend on ``LANES`` and are given for ``LANES`` = 2, the value built in, which
``VERSION`` bits [7:0] read back.


Ports
=====

Every port is a plain wire at the unit's edge. "Async" marks an input that may change at any time, and
"static" an input that is held constant in each mode.

.. list-table::
   :header-rows: 1
   :widths: 16 8 6 14 8 48

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - south
     - core clock, 0.709 ns in ``func`` and 10 ns in ``shift``
   * - ``clk_reg``
     - 1
     - in
     -
     - south
     - register port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     - core reset, active low, released inside through a synchronizer on ``clk_core``
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - south
     - register port reset, active low, released inside through a synchronizer on ``clk_reg``
   * - ``test_mode``
     - 1
     - in
     - static
     - south
     - 0 in ``func``, 1 in ``shift``, where it passes ``clk_core`` to the sensor domain. Change it only
       while ``rst_core_n`` is low.
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - 0 in ``func``, 1 in ``shift``, where every scan flop takes its scan input and every clock gate is open
   * - ``scan_in``
     - 16
     - in
     - ``clk_core``
     - south
     - scan chain inputs, bit *i* for chain *i*
   * - ``scan_out``
     - 16
     - out
     - ``clk_core``
     - south
     - scan chain outputs, bit *i* for chain *i*
   * - ``pa_data``
     - 512 †
     - in
     - ``clk_core``
     - west
     - plane A beat of lane *l* on bits [64 *l* + 63 : 64 *l*]
   * - ``pa_valid``
     - 8 †
     - in
     - ``clk_core``
     - west
     - bit *l* marks a beat on plane A lane *l*
   * - ``pa_start``
     - 8 †
     - in
     - ``clk_core``
     - west
     - bit *l* marks a header beat on plane A lane *l* (counts only with ``pa_valid``)
   * - ``pa_credit``
     - 8 †
     - out
     - ``clk_core``
     - west
     - one-cycle pulse that returns one credit of plane A lane *l*
   * - ``pa_link``
     - 8 †
     - out
     - ``clk_core``
     - west
     - plane A lane *l* is ready, low from reset until its slice has cleared its state
   * - ``pb_data``
     - 512 †
     - in
     - ``clk_core``
     - east
     - plane B beat of lane *l*, as ``pa_data``
   * - ``pb_valid``
     - 8 †
     - in
     - ``clk_core``
     - east
     - plane B beat valid, as ``pa_valid``
   * - ``pb_start``
     - 8 †
     - in
     - ``clk_core``
     - east
     - plane B header beat, as ``pa_start``
   * - ``pb_credit``
     - 8 †
     - out
     - ``clk_core``
     - east
     - plane B credit pulse, as ``pa_credit``
   * - ``pb_link``
     - 8 †
     - out
     - ``clk_core``
     - east
     - plane B lane ready, as ``pa_link``
   * - ``eg_data``
     - 1,024
     - out
     - ``clk_core``
     - north
     - egress word of stream *s* on bits [256 *s* + 255 : 256 *s*]
   * - ``eg_header``
     - 256
     - out
     - ``clk_core``
     - north
     - cell header of stream *s* on bits [64 *s* + 63 : 64 *s*], held through the cell's four words
   * - ``eg_valid``
     - 4
     - out
     - ``clk_core``
     - north
     - bit *s* marks a word on stream *s*
   * - ``eg_last``
     - 4
     - out
     - ``clk_core``
     - north
     - bit *s* marks the fourth word of a cell on stream *s*
   * - ``eg_ready``
     - 4
     - in
     - ``clk_core``
     - north
     - bit *s* high: the receiver takes the word of stream *s* in this cycle
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - south
     - register request, held until ``reg_ack`` rises
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - south
     - register address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - south
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - south
     - acknowledge, high from the end of the access until ``reg_req`` has fallen and the core has seen it
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - south
     - read data, valid while ``reg_ack`` is high, 0 after a write

Top lane *l* (0 to 4 × ``LANES`` − 1) of a plane belongs to slice *l* / ``LANES``, lane *l* mod ``LANES``
of that slice, and carries only that slice's flows. Egress stream *s* carries the releases of slice *s*.
The lane ports reach the slices without a register, so a beat is on the slice port in the cycle in which it
is on the unit's port. The external delays that each port may use are in the integration notes, section
Port budgets.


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
it is kept, when its last word has been written into the cell buffer. A bad copy's buffer frees once the
slice has taken its loss event, which it does for one lane a cycle, in turn. Its credit then leaves about
7 cycles after the last beat (or the header that cut it short), and up to 2 × ``LANES`` − 1 cycles later
when every lane has a loss event waiting.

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
  after a gap of 64 to 255 lost numbers sends the gap's numbers as holes ahead of the cell. After a longer
  gap the sequence number jumps to 12 below the cell, and those 12 numbers leave as holes or late data.
  The same holds while older cells of the flow still wait, with the gap counted from the newest of them.
  Across a close or a core reset a cell can leave twice or not at all.

While ``eg_ready[s]`` is low, slice *s* stops releasing once its four release credits are spent. Its
cells then leave late. A flow that keeps arriving meanwhile keeps its copies, and once the cell buffer is
full the lanes are held through their credits. The lateness bounds of the specification hold with
``eg_ready`` high.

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

``reg_addr[15:12]`` selects the block and ``reg_addr[11:0]`` the register in it. Code 0 is the top, 1 to 4
are slices 0 to 3, and 8 is the assembler. The register bus itself answers every other code with 0 and
ignores the write. Addresses in a block that no register uses also read 0 and ignore writes. Every access
is acknowledged. A write to a read-only register is ignored unless the table says otherwise, a write-only
register reads 0, and ``reg_rdata`` is 0 after a write. The bus passes register stages in the channels on
the way to each block and back, so an access to a block takes a few ``clk_core`` cycles more than its
block's own answer. The specification, section Partition port budgets, gives the stages.


Register map
============

Each table gives one row per field. Bits that no row names read 0 and ignore writes. "RO, write clears"
means that a write of any value sets the field to 0 and a read returns it unchanged.

Top
---

The top's registers answer one ``clk_core`` cycle after their request reaches them. They are reset by
``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 10 13 42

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
     - [7:0]
     - RO
     - 2 †
     - ``LANES``, the lanes per plane per slice
   * - 0x0001
     - ``VERSION``
     - [31:16]
     - RO
     - 0x0001
     - version of the register map
   * - 0x0002
     - ``TIME``
     - [15:0]
     - RO
     - 0
     - 0 in the first cycle after the core leaves reset (5 ``clk_core`` edges after ``rst_core_n``
       rises), one more every ``clk_core`` cycle after it, wrapping. The slices' copy runs two cycles
       behind.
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
     - 1 enables the sensor and starts a conversion every 1,024 ``clk_sensor`` cycles (20.3 µs), the
       first 1,024 cycles after the enable, while none is running. 0 drops the enable and abandons a
       conversion.
   * - 0x0005
     - ``SENSOR_RESULT``
     - [9:0]
     - RO
     - 0
     - code of the last conversion
   * - 0x0005
     - ``SENSOR_RESULT``
     - [30:16]
     - RO
     - 0
     - conversions completed, wrapping
   * - 0x0005
     - ``SENSOR_RESULT``
     - [31]
     - RO
     - 0
     - set by the first completed conversion

``SENSOR_RESULT`` is updated on each rising edge of the sensor's done output, one ``clk_sensor`` cycle
after the edge is sampled, and all three fields change in the same cycle. The sensor domain's clock stops
while the core is in reset, so these fields return to 0 only on the first ``clk_sensor`` edge after the
release, 14 ``clk_core`` cycles after the rest of the core.

Slices
------

Slice *n* (0 to 3) starts at 0x1000 + 0x1000 *n*. The addresses below are those of slice 0. A slice
answers no request until it has cleared its state after a reset (``STATUS`` bit 0), and then answers a
write and a register read two cycles after the request reaches it.

.. list-table::
   :header-rows: 1
   :widths: 14 19 8 14 8 37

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
     - D in ``clk_core`` cycles. A written value below 282 is stored as 282 and one above 846 as 846, with
       all 32 bits compared as an unsigned number.
   * - 0x1001
     - ``STATUS``
     - [0]
     - RO
     - 0
     - the slice has cleared its bitmaps and flow state, and its links are up (set about 263 cycles after
       the core reset)
   * - 0x1001
     - ``STATUS``
     - [1]
     - RO
     - 0
     - a close is busy
   * - 0x1002
     - ``CLOSE``
     - [7:0]
     - WO
     -
     - local flow to close. Ignored while a close is busy.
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
     - copies outside the window that do not rebase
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
     - bad or cut-short copies, up to 2 × ``LANES`` in a cycle
   * - 0x1015
     - ``LATE_OVERFLOW``
     - [31:0]
     - RO, write clears
     - 0
     - late copies discarded because the late store was full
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
     - [15:0]
     - RO
     - 0
     - E, the next number to release, of local flow ``addr[7:0]``
   * - 0x1100 to 0x11FF
     - ``FLOW_STATE``
     - [16]
     - RO
     - 0
     - the flow is open
   * - 0x1100 to 0x11FF
     - ``FLOW_STATE``
     - [17]
     - RO
     - 0
     - the flow is the one being closed

The counters are 32 bits and wrap. Every completed copy is counted once, in ``KEPT``, ``DUPLICATES``,
``WINDOW_DISCARDS``, ``SLICE_DISCARDS``, ``BAD_CRC``, ``LATE_OVERFLOW`` or ``CLOSED_DISCARDS``.
``REBASES`` and ``HOLES`` count events besides them. A ``FLOW_STATE`` read waits for a cycle in which the
flow-state memory is free (see Where requests meet), so it can take a few cycles longer than the other
registers. The reset values of ``FLOW_STATE`` are those left by the clear after reset.

Assembler
---------

The assembler's block is 0x8000 to 0x8FFF. ``FRAME_PHASE``, ``FILLS`` and ``LOSSES`` are memories, one
entry per stream and local flow, with the stream in ``addr[9:8]`` and the local flow in ``addr[7:0]``. They
are cleared to zero in the 256 cycles after the core reset, and an access to them, or a ``COUNTER_CLEAR``,
waits until that clear ends. ``LOSS_OVERFLOW`` and the unused addresses answer at once.

.. list-table::
   :header-rows: 1
   :widths: 15 18 9 14 7 37

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x8000 to 0x83FF
     - ``FRAME_PHASE``
     - [13:0]
     - RW
     - 0
     - byte offset (0 to 15,295) in its frame of sequence number 0. A written offset of 15,296 or more is
       stored less 15,296.
   * - 0x8000 to 0x83FF
     - ``FRAME_PHASE``
     - [21:14]
     - RW
     - 0
     - frame count (MFAS) of sequence number 0
   * - 0x8000 to 0x83FF
     - ``FRAME_PHASE``
     - [22]
     - RW
     - 0
     - bit 15 of the last sequence number released, updated by every release of the flow
   * - 0x8400 to 0x87FF
     - ``FILLS``
     - [31:0]
     - RO
     - 0
     - holes filled, wrapping
   * - 0x8800 to 0x8BFF
     - ``LOSSES``
     - [31:0]
     - RO
     - 0
     - loss events, one per bad copy, wrapping
   * - 0x8C00
     - ``COUNTER_CLEAR``
     - [9:0]
     - WO
     -
     - entry to clear, {stream, local flow}
   * - 0x8C00
     - ``COUNTER_CLEAR``
     - [16]
     - WO
     -
     - 1 clears the entry's ``FILLS``
   * - 0x8C00
     - ``COUNTER_CLEAR``
     - [17]
     - WO
     -
     - 1 clears the entry's ``LOSSES``. With neither bit set the write changes nothing.
   * - 0x8C01 to 0x8C04
     - ``LOSS_OVERFLOW``
     - [31:0]
     - RO, write clears
     - 0
     - loss events of streams 0 to 3 dropped because that stream's event queue (8 deep) was full

Write the ``FRAME_PHASE`` entry of a flow before the flow starts, with bit [22] set to bit 15 of the
sequence numbers that the flow will release next (0 for a flow that starts below 32,768).


Where requests meet
===================

Only one register access is open at a time, because the register port serves one handshake after
another, so two register requests never meet each other. The table gives every other case in which two
requests can meet on one address or resource, and its outcome. Where the outcome depends on an order that
the host cannot see, the table says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two copies of one cell, one from each plane, in the same cycle or close together
     - The filter grants one request a cycle, round robin over the lanes, and its pipeline forwards each
       decision to the next copy of the same flow. The first copy granted is kept, and the second is
       counted in ``DUPLICATES``. Which plane's copy is kept is free.
   * - Two copies of one closed flow with different numbers, one from each plane, decided close together
     - The copy decided first opens the flow at its number, and the other is judged against that E by
       rules 4 to 8, so a lower number is discarded (``WINDOW_DISCARDS``) and never leaves. Which copy
       opens is free.
   * - A copy and the release engine's E update of its flow
     - The E update passes through the filter's arbiter and takes effect at the decision stage, so a copy
       already in the pipeline is judged against the old E. A copy of a number that has just left as a
       hole is then kept into the late store and dropped at the flow's next E update.
   * - ``DELAY`` write and cells in the slice
     - Queued cells keep their deadlines. A copy takes the value that was in force in the cycle before its
       word stage in the filter (see the specification, section Judging a copy). After a decrease new cells
       wait behind older ones, within the lateness bound of the specification.
   * - ``FLOW_STATE`` read and the flow-state updates
     - The memory port serves the mirror of every write first, then the release engine's head fetch, then
       the register read, so the read waits while either of the others is busy. Its answer includes every
       write up to the cycle in which it completes. Bit [17] shows the close as it stands in that cycle.
   * - ``CLOSE`` and copies of the flow
     - The flow counts as closing from the cycle in which ``STATUS`` bit 1 rises, two cycles after the
       write is served. A copy decided earlier is kept and dropped later by the close, and a copy decided
       from then on is counted in ``CLOSED_DISCARDS``. The engine drops the flow's descriptors as they are
       popped. A release that starts in the first cycle of the close completes, and from the second cycle
       on no cell or hole of the flow leaves. A copy decided after the close has completed (``STATUS`` bit
       1 low) opens the flow afresh.
   * - ``CLOSE`` while a close is busy
     - The write is acknowledged and ignored. ``STATUS`` bit 1 shows the busy close, and ``FLOW_STATE``
       bit 17 the flow that it closes.
   * - Write to a slice counter and an event
     - No event is lost. Events reach the counters one cycle after they happen, and the clear sets the
       counter to the events of that cycle, so every event is counted either before the clear, and
       cleared, or after it.
   * - Write to ``LOSS_OVERFLOW`` and a dropped loss event in the same cycle
     - The clear wins, and that drop is not counted.
   * - ``COUNTER_CLEAR`` and a fill or loss of the same entry
     - Ordered in the stream's update pipeline, which starts one operation every second cycle, a fill
       first, then the register operation, then the oldest queued loss. Updates started before the clear
       are cleared, and updates started after it count from zero. A fill that waits when the clear is
       started goes ahead of it and is cleared. Loss events still queued when the clear starts are counted
       after it.
   * - ``FILLS`` or ``LOSSES`` read and an update of the same entry
     - The read passes through the same pipeline and returns every update started before it.
   * - ``FRAME_PHASE`` access and a release of the same stream (wrap update)
     - Serial. A release reads its entry as it enters the assembler and writes it back two cycles later,
       with the wrap applied and bit [22] updated, and a register access waits while its stream has a
       release anywhere in that read-modify-write. A write that lands before a release's read is used by
       that release, whose wrap test compares against the written bit [22]. A write that waits for a
       release is applied after the write-back and replaces the updated entry.
   * - ``SENSOR_CTRL`` write and a running conversion
     - Writing 0 drops the sensor's enable and abandons the conversion. Writing 1 while the sensor is enabled changes nothing. The write reaches the sensor domain at its
       next ``clk_sensor`` edge, up to 28 ``clk_core`` cycles later.
   * - ``SENSOR_RESULT`` read and a new result
     - The read takes the three fields in one cycle. They change together, so the read returns either the
       old result or the new one, never a mix.
   * - Register request and a partition in reset or clearing
     - The register bus and the partitions leave reset in the same cycle. A slice holds a request until
       it has cleared its state, and the assembler holds a request to its memories or ``COUNTER_CLEAR``
       until its clear ends. Every other request is answered at once. A ``SENSOR_RESULT`` read in the first
       14 ``clk_core`` cycles after the release, which only a request left open across the reset can
       reach, returns the result held before the reset (see Top).
   * - Register handshake and ``rst_core_n``
     - An access that the core has not acknowledged before the reset is served once after the release,
       and the host sees one ``reg_ack`` for it. A write that reached its register before the reset is
       then applied again to the reset register.
   * - An acknowledged access whose ``reg_req`` falls near the release of ``rst_core_n``
     - The core serves the access again if the request flag is still high when it leaves reset. That
       happens whenever ``reg_req`` is still high at the release, and never when it fell more than 2.5
       ``clk_reg`` cycles before the release. In between the order is free. A read served again changes
       nothing, and a write served again sets its value again. ``reg_ack`` falls only after the core has
       finished.
   * - ``rst_core_n`` and ``rst_reg_n`` together during an open write
     - The write may or may not take effect, because the core can serve the open write after its own
       release before the host side clears its request flag at its next ``clk_reg`` edge. The host sees no
       ``reg_ack`` for it.
   * - Register handshake and ``rst_reg_n``
     - The handshake is abandoned and ``reg_ack`` falls. An access that the core has started completes (a
       write takes effect) without an acknowledge. The next request is taken only once the core reports
       idle, up to two ``clk_reg`` cycles after the release.
