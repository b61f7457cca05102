==============================
Harderwijk-PLC specification
==============================

Harderwijk-PLC is the cell loss concealment unit of one egress half of the OTN switch. The fabric sends
every ODU cell twice, once over each plane. The unit checks both copies, keeps the first good one and
releases every flow in sequence order a programmable delay (200 to 600 ns) after the first copy arrived.
A sequence number that neither plane delivers leaves as a hole, which the unit fills with ODU-AIS at the
flow's frame phase. It is built in ASAP7 with a 0.709 ns core clock (1.41 GHz) and is signed off at three
levels: the merge slice (placed four times), the assembler (placed once) and the top, ``harderwijk``.

You find the ports, protocols and registers in the interface description.

Figures marked † depend on ``LANES``, the number of lanes per plane per slice, and are given for
``LANES`` = 2, the value set from the first synthesis (see Sizing).


Cells and flows
===============

A cell is one 64-bit header beat followed by 16 payload beats of 64 bits (128 bytes), so a lane at full
rate starts a cell every 17 cycles. The header holds the payload's CRC-32 in bits [31:0], the sequence
number in [47:32] and the 10-bit flow in [57:48]. Bits [63:58] are ignored on input and zero on output.
The header itself has no check. Payload byte *k* is beat *k*/8, bits [8(*k* mod 8)+7 : 8(*k* mod 8)], and
the CRC is the IEEE 802.3 CRC-32 of bytes 0 to 127 in order (reflected, initial value and final XOR
0xFFFFFFFF, the value that Python's ``zlib.crc32`` gives).

Flow bits [9:8] select the slice, and bits [7:0] are the local flow inside it. The fabric sends a flow
only on its own slice's lanes, and on each plane a flow stays on one lane, so its copies on one plane
arrive in sequence order and at most one per 17 cycles. Egress stream *s* carries the releases of slice
*s*, so the stream number and the flow's top bits are the same.


Units and partitions
====================

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Level
     - Instances
     - Units
   * - ``merge_slice``
     - ``u_slice0`` to ``u_slice3``
     - ``lane_receiver`` (2 × ``LANES``), ``duplicate_filter`` (with ``request_arbiter``),
       ``slot_allocator``, ``late_store``, ``descriptor_queue``, ``release_engine`` (with ``flow_state``),
       ``write_scheduler``, ``cell_buffer``, ``loss_merge``, ``slice_registers``
   * - ``assembler``
     - ``u_assembler``
     - ``egress_stream`` (4, each with ``ais_filler``, ``frame_position`` and ``crc_generator``),
       ``frame_phase_table``, ``flow_counters`` (with ``counter_pipeline``), ``assembler_registers``, the
       ``thermal_sensor`` macro
   * - ``harderwijk``
     - top
     - ``register_port``, ``config_router``, ``top_registers``, ``time_base``, ``sensor_controller``,
       ``sensor_clock_divider``, ``egress_output_register`` (4), reset synchronizers, the plane buses and
       the release pipeline

A ``lane_receiver`` registers its lane, computes the CRC 64 bits a cycle and holds the cell in one of
three staging buffers. A copy is judged at its last beat. A bad copy (wrong CRC, or cut short by a new
start) sends a loss event to the ``loss_merge`` and keeps its buffer until the merge has taken the event.
A good copy is offered to the
``duplicate_filter``, which decides whether it is kept. A kept copy gets a slot from the
``slot_allocator`` and is written into the ``cell_buffer`` as a wave on a 256-bit bus, word *i* into
bank *i* in cycle *i*. It then waits in the ``descriptor_queue`` (or, when it arrived out of order, in the
``late_store``) until the ``release_engine`` sends it to the assembler. The lane returns a credit each
time a staging buffer frees.

The ``assembler`` takes the releases of the four slices, fills holes with ODU-AIS, regenerates every
cell's CRC, counts fills and losses per flow and drives the four egress streams toward the north output
registers of the top.


Memories
========

Every memory is single-port with a one-cycle read and sits behind a wrapper (``sram_256x128`` and so
on). The kit's behavioural models OR their writes, so the simulation uses the project's own models.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Assembler
     - Total
   * - Cell buffer, 4 banks of 2
     - ``fakeram_256x128``
     - 8
     -
     - 32
   * - Arrival bitmaps A and B
     - ``fakeram_256x64``
     - 2
     -
     - 8
   * - Descriptor queue
     - ``fakeram7_256x34``
     - 1
     -
     - 4
   * - Flow state
     - ``fakeram7_256x32``
     - 1
     -
     - 4
   * - Frame-phase tables
     - ``fakeram7_256x32``
     -
     - 4
     - 4
   * - Flow counters
     - ``fakeram_256x64``
     -
     - 4
     - 4

The port cycles per slice at full load, in the 17 cycles of one cell time, are as follows. The sum never
exceeds 17, so no memory limits the lane rate.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Memory
     - Accesses in 17 cycles
     - Busy cycles †
   * - Bitmaps
     - one read of both words per good copy (2 × ``LANES``), one write per first copy (``LANES``)
     - 4 + 2 = 6, 11 free
   * - Cell buffer
     - one write wave per kept copy and one read wave per release, each starting in its own cycle
     - 4 starts
   * - Descriptor queue
     - one push per queued copy and one pop per head
     - 4
   * - Flow state
     - one read (prefetch of E) and one write (new E) per head. Opens, rebases and closes are written
       ahead of the prefetch, so each can delay a head by a cycle; register reads take free cycles
     - 4
   * - Frame-phase table
     - one read and one write per release of its stream, at most one release in 4 cycles
     - 2 in every 4
   * - Flow counters
     - one read and one write per fill or loss event
     - 2 per event

A write takes the cycle after its decision, and nothing is granted in that cycle. An E advance of a head
that walks numbers takes one read and one write, whatever the number of holes, and advances go ahead of
copies. At most one head leaves in 4 cycles, so advances take at most 8.5 bitmap cycles in 17, which fits
beside the 6 that the copies need at full load †. The filter reads E and the open bit from its own copy in
flops (256 × 17 bits), which is written whenever the flow state is written, so copies need no flow-state
cycle. The flow state word holds E in bits [15:0], the open bit in bit 16 and the rebase gap (see Rebase)
in bits [24:17].


Merge rules
===========

Arrival bitmaps
---------------

Each slice keeps one 64-bit word per local flow and plane (A and B). Sequence number *s* sits at
position *p* = *s* mod 64 and counts as arrived when A[*p*] XOR B[*p*] differs from bit 6 of *s*. The
first good copy toggles its own plane's bit, and a later copy only reads. Because bit 6 alternates from
one window to the next, an arrived position already reads as not arrived for *s* + 64, and no position
ever needs a clear. The memories have no bit write mask, so every toggle rewrites a whole word.

One read-modify-write pipeline serves copies, E advances and the late test. It forwards the whole
pending word of a plane and flow to every later read, so no toggle is lost and two copies of one cell
never both pass. Without contention a copy whose last beat is on the slice port in cycle *T* is judged
as follows, so a copy of the other plane that is decided in *T* + 5 or later sees the arrival.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - *T*
     - last beat on the slice port, registered at the end of the cycle
   * - *T* + 1
     - CRC closes
   * - *T* + 2
     - arbitration and bitmap read
   * - *T* + 3
     - words, E and the open bit taken, with forwarding
   * - *T* + 4
     - decision, pushed to the descriptor queue or the late store

The grant is combinational from the lanes' request flops through the arbiter to the bitmap address, which
is the slice's most critical path. If it fails timing, a request register in the filter adds a cycle, and
the first latency below becomes 6 cycles, exactly the limit.

Judging a copy
--------------

The filter checks each good copy of local flow *f* with sequence number *s* in this order. E in these
rules is the filter's window base, which equals E except while a slide (rule 7) has moved it ahead.
Every copy
that completes its 17 beats ends in exactly one of the counters named here or in ``BAD_CRC``, so these
counters of a slice add up to the copies it received.

1. A copy whose flow bits [9:8] differ from the slice's number is discarded (``SLICE_DISCARDS``).
2. A copy of a closing flow is discarded (``CLOSED_DISCARDS``).
3. A copy of a closed flow opens it. E is set to *s*, both words are rewritten so that *s* to *s* + 63
   read as not arrived, *s* is toggled and the copy is kept (``KEPT``).
4. A copy with 0 ≤ *s* − E < 64 (on all 16 bits) whose number reads as arrived is discarded
   (``DUPLICATES``).
5. A copy with 0 ≤ *s* − E < 64 whose number reads as not arrived toggles it and is kept (``KEPT``). If a
   later number of the flow has already arrived (any arrived position in (*s*, E + 63], forwarding
   included), the copy goes to the late store, otherwise to the descriptor queue. If it belongs in the
   late store and every entry is taken, counting a copy inserted in the same cycle, it is discarded
   instead (``LATE_OVERFLOW``). Its
   arrival bit is still set, so the other plane's copy counts as a duplicate and the number later
   leaves as a hole.
6. A copy with 64 ≤ *s* − E < 32768 rebases the flow (``KEPT`` and ``REBASES``) while no number from
   *s* − 64 on reads as arrived. E moves to *s* − 12, *s* is toggled and the copy is kept. The numbers
   *s* − 12 to *s* − 1 leave ahead of it as holes or late data, and so do the lost numbers before them, up
   to ``REBASE_HOLES_MAX`` (255) of them (see Rebase).
7. A copy with 64 ≤ *s* − E ≤ 127 slides the window to *s* − 63 and is kept (``KEPT``, see Window, skew
   and buffer sizing), while some number from *s* − 64 on reads as arrived.
8. Any other copy is discarded (``WINDOW_DISCARDS``).

A bad copy never reaches the filter. It is counted in ``BAD_CRC`` and sends a loss event with its
header's local flow. A kept copy's deadline is (arrival time + D) mod 2048, where the arrival time is
the slice's ``time_now`` in the cycle its last beat is on the slice port, and D is the ``DELAY`` value in
the copy's word stage (*T* + 3 without contention). If that time has passed by the copy's decision cycle
plus 8, because the copy waited for its grant, the deadline is that cycle plus 8 instead. A copy is granted only while at least six slots are
free, because up to three kept copies can be in the pipeline.

Opening writes plane A's word so that *s* reads as arrived and *s* + 1 to *s* + 63 as not arrived,
writes plane B's word to zero, and sets E = *s* and the open bit. A rebase writes the words in the same
way for its window *s* − 12 to *s* + 51, in which only *s* reads as arrived, and sets E = *s* − 12. A
kept copy flips its own plane's bit, and an E advance rewrites plane A's word at the positions it passes
(see Release rule).

Rebase
------

Rule 6 lets a flow recover from a gap of 64 or more numbers, which would otherwise leave every later copy
outside the window for good. It is counted in ``REBASES``. A rebase never overtakes a cell that waits. With
an empty window no cell of the flow waits, and the rebase moves E in the flow state as described below.
While older cells of the flow wait, the rebase moves only the filter's window base (see Rebase over waiting
cells).

The rebase is usually decided on the faster plane's copy of *s*, while the slower plane's copies of the
last numbers before *s* are still on their way. The planes are skewed by at most 12 cells, so only
*s* − 12 to *s* − 1 can still come after *s*, and the rebase sets E to *s* − 12 rather than to *s*. Those
numbers then read as not arrived, and a copy of one of them is judged by rules 4 and 5. Since *s* has
arrived, it goes to the late store. The filter writes the gap (*s* − 12) − E\ :sub:`old` into the flow
state beside the new E when *s* − E\ :sub:`old` is at most ``REBASE_HOLES_MAX``, and a gap of 0
otherwise. The rebasing cell, at E + 12 when it reaches the engine, walks the gap's numbers and then
*s* − 12 to *s* − 1 before it leaves (see Release rule), so each lost number leaves as a hole and each
late copy as data. The holes carry their own sequence numbers, so each gets the AIS of its frame
position and the frame phase runs on across the gap as if the cells had come (see Frame phase). No hole
toggle is needed, because the rebase has rewritten both words.

The walk of the rebasing cell is limited to ``REBASE_HOLES_MAX`` = 255 numbers. The holes leave from the
rebasing cell's deadline less 16, one in 4 cycles, so the cell leaves 4 × 255 − 16 = 1,004 cycles late,
and the cells queued behind it share that delay. The limit is set by the 8-bit gap field. A longer gap
leaves only its last 12 numbers, as holes or late data, so the egress stream sees the sequence number
jump, and the frame phase still stays right because it is computed from the sequence number itself. At
full load behind such a cell the slice holds 124 + 2 × 1,004 / 17 = 242 cells †, within the 249 slots that
the filter can fill.

A rebase is safe against the slower plane's old copies. A number before E has left only after both its
copies arrived or were lost, so every old copy still in flight is of a number at or after the old E. A
copy of *s* − 12 to *s* − 1 is taken as above, and any older one is more than the skew behind *s*, so it
can only belong to a sequence that jumped, and it reads as behind after the rebase.
Rebase covers forward jumps only. After a jump of 32,768 or more (a restart behind E) every copy reads
as behind and is discarded until the sequence reaches E again or the flow is closed.

Rebase over waiting cells
~~~~~~~~~~~~~~~~~~~~~~~~~

A flow whose cells wait keeps its newest numbers in the window, so after a gap the window still holds
arrivals. The copy *s* after the gap then rebases the window base alone to *s* − 12, with the bitmap words
rewritten as above, and the flow state keeps E for the waiting cells. The filter queues a jump (see
Descriptor) right ahead of the copy's descriptor. The waiting cells leave as before, and when the engine
reaches the jump, E stands at *J*, one past the newest cell queued before *s*. The jump then writes
E = *s* − 12 to the flow state, with the gap (*s* − 12) − *J* when *s* − *J* is at most
``REBASE_HOLES_MAX``, and a gap of 0 otherwise. The rebasing cell follows as after any rebase: it walks
the gap's numbers and *s* − 12 to *s* − 1, so the lost numbers leave as holes and late copies as data,
and after a gap of more than 255 the sequence number jumps to *s* − 12. A jump that finds E at *s* − 12
or past it (a gap shorter than 12) changes nothing, and the cell walks from E. Every number that the
rebase takes out of the window lies 13 or more below *s*, so by the skew limit none of its copies can
still come.

The rebase works the same for a gap of any length, and for several gaps while the same cells wait, since
each rebasing copy has its own jump. Cells that wait behind an egress stall or behind several walks in a
row therefore lose no delivered number to a lost run.

Late store
----------

The late store holds ``LATE_ENTRIES`` = ``LANES`` × 12 = 24 † entries (flow, 16-bit sequence number,
slot, valid) in flops and is searched by flow and sequence number. A copy goes there when its own number
arrived after a later number of its flow, which happens when the first copy of *s* was lost on the
faster plane and came from the slower one. Each entry also has a written bit, set when the cell's write
wave has started, and a late cell is released only after that. Entries of a flow whose number falls behind
a new E (*n* − E negative as a 16-bit difference) are dropped and their slots freed, one per cycle. The
whole number is compared, because the window can run more than 64 numbers ahead of E.

The store holds the 12 late cells that every lane can have within one skew interval, ``LANES`` × 12 in
all, also when every lane's flow rebases at once. A copy is taken while an entry is free, counting the
copy inserted in the same cycle, since the filter decides the next copy while the insert is made. An entry
stays until its successor's hole phase, however, about D − 203 cycles after it arrived at full skew
(643 cycles at D = 846), so sustained loss on the faster plane needs more. A released entry counts as
free from the second cycle after its cell leaves in the walk, and entries dropped behind a new E are
freed one a cycle. A copy that finds every entry taken is discarded (``LATE_OVERFLOW``), and its number
leaves as a hole although the other plane delivered it. This is a limit of the design under sustained
loss on the faster plane. A store of ``LANES`` × 50 entries, which holds every load within the skew
and delay limits, did not meet timing.

The table gives the loss on plane A at which the reference model first overflows the store, with a
full-rate flow on both lanes of a slice, plane B 40 to 204 cycles behind and the losses spread evenly.
Lighter loss, and loss on one lane only, is held at D = 282.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - D (cycles)
     - Both lanes lose
     - One lane loses, the other is clean
   * - 282
     - 5 of 6 cells
     - not reached
   * - 564
     - 1 of 2 cells
     - 5 of 6 cells
   * - 846
     - 1 of 4 cells
     - 2 of 3 cells

In the replayed case ``murphi_late_overflow`` (D = 846, plane B 204 cycles behind, plane A losing 11 of
every 12 cells of two flows) 148 copies overflow and leave as holes, and 118 are kept.

Close and reopen
----------------

A ``CLOSE`` write marks the flow closing from the next cycle on. While it is closing, its copies are
discarded and counted, its late-store entries are dropped at once (and again as they appear), and the
engine drops each of its descriptors when popped, with the slot freed. The descriptor queue's write
pointer is recorded two cycles after the mark, so that a copy decided just before the mark and pushed
after it is covered. The close completes when the engine has finished every descriptor up to that
pointer and holds no head of the flow. A head that the engine holds is checked for the closing flow at
every step and dropped, with its slot freed, from the second cycle of the close on. A release already
started in the first cycle completes, and after that neither the head nor a further hole leaves.
Holes sent before the close stay sent. The engine then writes E = 0 and open = 0, and ``STATUS`` bit 1
clears in the same cycle. The
flow's next good copy opens it afresh under rule 3, and no old payload can leave under a number of the
reopened flow. Only one close runs at a time, so the closing flow is held once per slice and not in the
flow state, and a ``CLOSE`` write while one is busy is ignored. Reset closes every flow.

Every number is released exactly once within one open period of a flow. Across a close or a core reset a
cell can leave twice, when the slower plane's copy of a cell already released reopens the flow, or not at
all.


Release
=======

Release rule
------------

The release engine serves the queue head (flow *f*, sequence number *s*, slot, deadline) and prefetches
E(*f*) and the rebase gap while the head waits. A head is dropped, with its slot freed, when its flow is not
open or when its flow is closing. At the deadline less ``HOLE_LEAD_CYCLES``
(16) the engine commits the head: it moves E to *s* + 1 and from then on walks *n* from the old E less the
flow's rebase gap to *s* − 1 in order, which is the gap and then the numbers from E to *s* − 1. The gap is
zero except for the cell that rebased the flow, and the filter keeps the walk within 255 numbers. The
engine searches the late store for (*f*, *n*), which takes a cycle. A hit whose write has started is
released at once as data, ahead of its own deadline, and a hit whose write has not started makes the
engine wait. A miss is released as a hole to the assembler. At the deadline, or as soon as the engine is
free after it, *s* itself is released, and the late store drops the flow's entries behind *s* + 1. The
engine starts at most one release (cell or hole) in any 4 cycles and spends one release credit on each. It
takes the next head over in the cycle after a cell leaves, prepares it in the next and searches the late
store in the one after, so the first hole of the next head can follow the cell by exactly 4 cycles.

A jump (see Descriptor) is taken over like a head, once the head before it has left and its flow's state
is fetched and no write to that flow is in the same cycle. It writes E and the gap directly, as described
in Rebase over waiting cells, releases nothing and spends no credit. On a flow that is not open it writes
nothing.

The commit writes E once per head, through one of two paths.

* A head with numbers to walk sends an advance (flow, *s* + 1) through the filter's arbiter, ahead of
  copies. At the decision stage the filter rewrites plane A at the positions of the numbers from E to
  *s*, so that each reads as not arrived for the number 64 ahead, and writes E = *s* + 1 to the flow
  state and its copy, with the gap cleared. An arrived number already reads that way and keeps its bit.
  Where a slide has moved the window base W ahead of E, the advance rewrites only the numbers from W to
  *s* and never moves W back. If W is already past *s*, it writes E = *s* + 1 to the flow state alone.
  The advance takes effect in order with copies, so a copy already read under the old E is judged against
  the old E. The next head of the same flow is taken over only after this write (three cycles after the
  grant).
* A head with nothing to walk writes E = *s* + 1 directly, as the close does, since only its own
  position, which has arrived, is passed. The next head is taken over in the cycle the write is accepted.
  The filter compares the write with its copy of the flow's window base (a signed 16-bit difference).
  If the base is behind *s* + 1, the filter moves it there in the next cycle that its own writes leave
  free, unless it has moved the base itself in the meantime, and it accepts no further direct write
  until then. A copy of the flow judged before that uses the old base, which differs only for *s* and
  *s* + 64.

After the commit the head ignores further flow state writes, so neither its own advance nor a later
rebase of its flow can rebuild it as behind. Because E moves at the start of the hole phase rather than
when the cell leaves, a long walk no longer holds the window (see Window, skew and buffer sizing).

The rule is safe because the plane skew is at most 204 cycles and D is at least 282. At the deadline less
16, at least 266 cycles after the head arrived, every copy of an earlier number has either arrived or
been lost, so the numbers passed can no longer arrive. No timer is needed.

When a hole leaves
------------------

A hole is found only when the flow's next delivered cell reaches the queue head, and it leaves from that
cell's deadline less 16 cycles, just ahead of the cell. A lost last cell therefore leaves as a hole only
when the flow's next cell arrives, and never if the flow stops. A gap of 64 to 255 numbers leaves its
holes ahead of the cell that rebases the flow, and a longer gap leaves only its last 12 (see Rebase).

Latency budgets
---------------

Both paths are counted in cycles without contention.

.. list-table::
   :header-rows: 1
   :widths: 34 48 9 9

   * - Path
     - Stages (cycles)
     - Total
     - Limit
   * - Last beat at the slice port to the arrival seen by the other plane
     - input register 1, CRC close 1, arbitration and bitmap read 1, forwarding and E lookup 1,
       decision 1
     - 5
     - 6
   * - Release deadline to first word at the egress port
     - engine decision 1, bank 0 read 1, slice output register 1, top pipeline register 1, assembler
       input register 1, words and CRC 4, egress register 1, north output register 1
     - 11
     - 12

The engine decides in the deadline cycle *d*, so ``rel_cell_valid`` leaves the slice in *d* + 1 and word
0 in *d* + 3. Word 0 leaves the assembler's egress ports six cycles after it reaches the assembler, and
the top's ports one cycle later. The release
path needs the whole payload before the header leaves, so the header and word 0 wait for word 3 and the
closed CRC. E is prefetched and the frame-phase entry is read as the release enters the assembler.

Entries leave the assembler in release order. An all-ones hole is complete 5 cycles after it enters the
assembler and costs the cell behind it nothing. A hole with overhead (see Egress cells) is complete after
8 cycles, so it costs the cell nothing when it leads the cell by 8 cycles or more, which covers one to
three holes in the 16-cycle lead. As a fourth hole it leads the cell by only 4 cycles and delays its
first word by 2, to 13 cycles. The testbench measures the second path for a plain cell and for the cell
after one and after three holes. An assertion in the ``duplicate_filter`` holds the first.

The plane buses cross the top without a register, so a beat is on the slice port in the same cycle as on
the top port, and both latencies hold from the top's ports too. The slice's ``time_now`` runs two cycles
behind the ``TIME`` register, so its arrival times and deadlines
read two lower than ``TIME`` at the same moment.

Lateness under contention
-------------------------

The engine releases one cell or hole in 4 cycles, and a slice receives at most ``LANES`` new sequence
numbers in 17 cycles, so the engine is busy at most 4 × ``LANES`` = 8 of 17 cycles † and any backlog
drains by 17 − 4 × ``LANES`` = 9 cycles per cell time †. The bounds below assume ``eg_ready`` high.
That rate also needs the credit of every release, data or hole, back at the engine within
4 × ``REL_CREDITS`` = 16 cycles of the decision that spent it, or four releases take as long as one credit
loop. Data cells and all-ones holes meet this with two or three cycles to spare, and a hole with
overhead meets it exactly (see Egress cells). The testbench holds every release to a schedule of one
release in 4 cycles. Its run ``overhead_holes`` drains the busy run that follows a fall of D from 846
to 282 cycles, with one hole in every four heads, once with all-ones holes and once with a frame start
in every lost cell. The run with holes with overhead keeps pace with the all-ones run (0 cycles behind
over 159 releases, 16.86 cycles for 4). Before the engine spent a returned credit at once and took the
next head over in the cycle its E write was accepted, it fell 32 cycles behind (17.66 cycles for 4).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Bound
   * - Aligned lanes, constant D
     - ``LANES`` cells due in one cycle leave 4 cycles apart, the last (``LANES`` − 1) × 4 = 4 † cycles
       late. The backlog is gone before the next group is due.
   * - A cell behind *h* holes
     - Four holes fit into the 16-cycle lead. Each further hole delays the cell by 4 cycles, at most
       4 × 63 − 16 = 236 cycles for 63 holes and 4 × 255 − 16 = 1,004 cycles for a rebase gap of 255.
       Cells queued behind share the delay until it drains.
   * - Cells due in one cycle, with holes
     - The engine walks one head at a time, so the holes of a head start only after the head before it
       has left. Each hole of a later head that is due in the same cycle adds 4 cycles to it. Heads that
       arrive in the same cycle are queued in either order.
   * - D lowered from D\ :sub:`old` to D\ :sub:`new`
     - New arrivals wait behind the queued ones, D\ :sub:`old` − D\ :sub:`new` cycles late (564 cycles
       from 600 to 200 ns) plus the contention above (585 cycles measured in a simulation of the slice's
       control units at ``LANES`` = 4). The lateness drains by 9 cycles per cell time †, so it lasts up
       to 17 × 564 / 9 = 1,065 cycles (0.76 µs) † at full load.
   * - A late cell
     - It leaves just before its successor's deadline, which is earlier than its own, so it is never late.
   * - Aligned lanes, 10% loss on one plane, 170 cycles of skew
     - Late cells take engine cycles just before their successors, so the backlog grows in bursts. A
       simulation of the slice's control units at ``LANES`` = 4, with one spare engine cycle per cell
       time, gave at most 57 cycles. At ``LANES`` = 2 the engine has 9 spare cycles per cell time †.

One walk at a time keeps a release below 1,024 cycles late, at 1,004 + 4 † cycles for a rebase gap of 255
with a constant D, 236 + 4 † for a walk within the window and about 585 right after D is lowered from 846
to 282.
Several walks in a row and an egress stall of any length can make a release later than that. The 11-bit
deadline then no longer tells the head from an early one, so the engine keeps the answer. A head that has
once read as due (or at hole time) stays so until it leaves, and it is released as soon as the engine and
the credits allow.

A head counts as due when (``time_now`` − deadline) mod 2048 < 1024 and as at hole time when the same
holds 16 cycles earlier. A waiting head is at most 846 cycles early, so it never reads as due. The test
reads right up to 1,023 cycles late, and the flags and age marks below carry the answer past that.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Register
     - Bits
     - Content
   * - ``next_overdue``
     - 1
     - The next head is due and at hole time. Loaded at the take from the oldest age mark, then set by the
       11-bit test one cycle after the exact deadline, so that it never runs ahead of the head's own test.
   * - ``head_due_seen``, ``head_hole_seen``
     - 2
     - The active head has read as due, or at hole time. Loaded from ``next_overdue`` and the next head's
       test when the head moves over.
   * - ``taken_pointer``
     - 9
     - Entries taken from the queue by the engine. The queue's read pointer runs up to two ahead of it,
       because the queue prefetches two heads, and these count as not taken.
   * - ``mark_pointer``, ``mark_waiting``
     - 8 × 10
     - Eight age marks. When bits [6:0] of the engine's sampled time are zero (once in 128 cycles), the
       queue's write pointer goes into the first mark and the others move one on. A mark waits while the
       queue holds entries before it that the engine has not taken.

The oldest mark is 897 to 1,024 cycles old. An entry taken while it waits was pushed more than 896
cycles before, so with D at most 846 it is past its deadline and counts as due and at hole time at once.
Every entry is under the oldest mark within 1,025 cycles of its push. Its deadline is at least 7 cycles
after the push, because the filter gives a copy whose deadline passed while it waited for a grant the
decision cycle plus 8 instead (see Judging a copy). So an entry taken without the mark is at most 1,018
cycles late when the next head's test first sees it, and the test reads it right. The filter compares in
16 bits, so a copy that waits more than 32,759 + D cycles for its grant is not covered.


Descriptor
==========

A descriptor is 34 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - deadline, the low 11 bits of ``time_now``
   * - [18:11]
     - local flow
   * - [26:19]
     - slot
   * - [33:27]
     - low 7 bits of the sequence number (*s*\ :sub:`7`)

The engine rebuilds the full number from E as *s* = E + ((*s*\ :sub:`7` − E[6:0]) mod 128), 0 to 127
ahead of E. While the window runs ahead of E, a queued number can lie more than 127 ahead of E.
Consecutive queued cells of a flow still differ by at most 128 unless a jump stands between them (see
Window, skew and buffer sizing), and the engine takes a cell over only after the commit of the one before
it, or after the jump, so the cell then lies at most 127 ahead of E and 7 bits are enough.

A jump is a descriptor with slot 255, which the slot allocator never hands out, so the cell buffer holds
255 cells. It carries the whole sequence number *s* of the rebasing copy behind it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field of a jump
   * - [8:0]
     - *s*\ [15:7]
   * - [10:9]
     - zero
   * - [18:11]
     - local flow
   * - [26:19]
     - 255
   * - [33:27]
     - *s*\ [6:0]

The queue takes one push a cycle, so the copy's descriptor follows its jump a cycle later, and the
decisions behind wait in a list of three descriptors in the filter. No copy is granted while that list
holds any, or while the queue holds 244 entries or more, so it never overflows.


Window, skew and buffer sizing
==============================

The planes may be skewed by at most 12 cells (12 × 17 = 204 cycles, 144.6 ns). The 64-cell window
follows from the longest delay, that skew and the hole lead. E moves when the head is committed, at the
start of its hole phase. At D = 846 cycles a flow on one lane has at most 846 / 17 = 49.8, so 50, cells waiting, the
skew adds 12 positions when its oldest cell came from the slower plane, and the 16-cycle hole lead adds
one. Without losses the newest arrival is therefore at most E + 63, which just fits the 64 positions.

The cell buffer must hold every cell that can wait in a slice, at the longest delay and skew, on every
lane:

    ``LANES`` × (846 + 204) / 17 = 2 × 61.8 = 124 cells †

The buffer has 256 slots, sized for the largest value, ``LANES`` = 4 (247 cells), and slot 255 marks a
jump (see Descriptor), so 255 of them hold cells. A slot is freed when its release read starts, and the
filter grants a copy only while at least six slots are free, because up to three kept copies are in its
pipeline. That leaves 249 slots for waiting cells, two more than ``LANES`` = 4 needs. The late store's cells are among them. Cells that wait behind a long walk are kept
too (see below), so two walks of a rebase gap in a row at ``LANES`` = 2, or one at ``LANES`` = 4, can
use every slot. The filter then grants no copy, so the lanes are held through their credits until
releases free slots, while E advances are still granted.

A run of lost numbers takes window positions too, because E passes the run only when the next delivered
cell reaches its hole phase, D − 16 after it arrived. At full rate the cells that arrive in that time
reach up to 49 numbers beyond that cell, so after a run of more than about 14 numbers they fall beyond
E + 63. A cell whose commit waits behind the walks of other heads of its slice holds E in the same way,
for up to 1,004 cycles behind one walk of a rebase gap of 255 and up to that much more behind each
further walk in a row. The filter then slides the window instead of discarding the new copies (rule 7
of Judging a copy). The window base W, which the filter keeps in its copy of the flow state, moves to
*n* − 63 for a copy *n* with 64 ≤ *n* − W ≤ 127, as long as some number from *n* − 64 on has arrived.
It also passes numbers that have arrived, whose cells wait in the queue. After a run of 64 or more lost
numbers no such number has arrived, and the copy rebases the window over the waiting cells instead (see
Rebase over waiting cells). The positions passed are set to
read as not arrived for the number 64 ahead, in the same write that takes the copy, which is kept and
queued (``KEPT``). A copy whose sequence bit 6 is in error lands 64 ahead of its number and can meet the
same test (see Header errors that stay undetectable). The flow state in the engine keeps E, so a cell
passed by the slide still waits in the queue and leaves late if need be, and the delivered cell after a
run still walks every lost number from E and sends it as a hole. A commit never moves W back (see
Release rule), so W is never behind E.

A slide is safe because each number it passes is at least 64 numbers, and so more than the skew limit
of 12 cells, behind a copy that has arrived, so both of its copies have come or been lost. The newest
number kept before *n* is at least *n* − 64 for a slide, and it went to the queue, not to the late store,
since no later number had arrived. Consecutive queued cells of a flow therefore differ by at most 128
unless a rebase over waiting cells has put a jump between them, which keeps the descriptor's 7 bits enough
(see Descriptor). For the same reason the newest kept number of a
flow stays in the window until its cell is committed, so an empty window still means that no queued
cell of the flow waits, as a rebase with an empty window requires.

With slides, a run of 1 to 63 numbers lost on both planes of a full-rate flow leaves exactly its own
numbers as holes at every delay, and no delivered cell is discarded. The reference model shows this
for runs of 30, 50, 61 and 63 at D = 282, 564 and 846, and at the skew limit, and the testbench's run
``lost_runs`` for runs of 61, 62 and 63 at D = 846 on four slices (0 window discards and 0 delivered
cells as holes, against 264 to 549 delivered cells as holes before). The same holds for a flow whose
heads wait behind the walk of another head of its slice. In the testbench's run ``review_window`` such a
flow loses runs of 12, 15, 40 and 62 numbers during a walk of 221 holes, with 0 window discards and 0
delivered cells as holes, and the reference model gives the same for runs of 12, 15, 40, 50, 62 and 63
at ``LANES`` = 2, 3 and 4. A run of 64 or more rebases (see Rebase). Behind two walks in a row (gaps of 233
and 220 numbers at ``LANES`` = 2, 255 and 255 at ``LANES`` = 3, 250 and 250 at ``LANES`` = 4), the reference
model sends exactly the lost run as holes, with no window discard, for runs of 12, 62, 63, 64, 80, 100, 127
and 128 numbers. The run of 63 slides, and the longer runs rebase, over the waiting cells where these still
wait. The testbench's run ``review_window`` checks the same for runs of 63 and 80 at ``LANES`` = 2.

Two smaller limits follow from the pipeline. A copy decided before the advance of its flow still uses
the old E, so it can be kept under a number that the walk has already passed. It goes to the late
store, its number leaves as a hole, and the entry is dropped when the flow's next cell leaves. If the
flow sends nothing more, its slot stays in use until the flow is closed or the slice is reset. An
arrival bit without a descriptor (a late
overflow) blocks a rebase of its flow until E passes that number, which needs a later cell of the flow
inside the window.

A stray arrival bit ahead of E with no descriptor can come only from an upset in a bitmap, since a header
error always brings a descriptor and a late overflow always has a later queued head. Every cell of the
flow below that bit then reads as late and goes to the late store, and E stands still until the first
queued head after the bit reaches its hole phase. The window can fill meanwhile, so a few delivered cells
are discarded and leave as holes. In the reference model (a full-rate flow, D = 564) 7 copies overflowed
the store and 8 cells left as holes.


Assembler
=========

Egress cells
------------

Egress word *w* (0 to 3) of a cell is 256 bits wide, and payload byte *k* is word *k*/32, bits
[8(*k* mod 32)+7 : 8(*k* mod 32)]. ``eg_header`` carries the header layout of the lanes with word 0 and
holds it through word 3, with the 10-bit flow {*s*, local flow}, the sequence number and a CRC that the
assembler computes for every cell, data and hole alike. The CRC in a slice's header is not used.

Each stream holds ``REL_CREDITS`` (4) entries. A data entry keeps its four words, and a hole entry keeps
only its frame position and MFAS, from which the words are made again on the way out. Entries leave in
release order, one word a cycle while ``eg_ready`` is high. The assembler returns a release credit
(``rel_credit``) in the cycle in which an entry's word 3 is loaded into the egress register. Nothing
reads the entry after that cycle, and the slice can allocate it again no sooner than 6 cycles after the
pulse, so the credit is safe whatever ``eg_ready`` does.

An entry can leave once its header CRC is known. A data entry waits for its word 3 to pass the CRC
generator. A hole whose cell holds none of frame bytes 0 to 13 is all-ones, so its CRC is the
constant 0x652D544C and its entry is complete as soon as its frame position is stored. A hole with
overhead, whose cell holds some of those bytes, first passes its four words through a second CRC
generator, which takes 3 cycles more. The credit loop runs from the engine's decision to the first
decision that can spend the returned credit.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Release
     - Credit loop (cycles)
   * - Data cell
     - 14
   * - All-ones hole
     - 13
   * - Hole with overhead
     - 16

Four credits carry one release in 4 cycles while every loop is 16 cycles or less, so a slice releases one
cell or hole in 4 cycles for any mix of them. The loop of a hole with overhead meets this only because
the engine spends a returned credit in the cycle the credit reaches its register, one cycle before the
credit count shows it.

Each stream passes through an ``egress_output_register`` in the north strip, a queue of four entries.
Entries 0 and 1 are on the ungated clock and drive ``eg_valid``, ``eg_data``, ``eg_header`` and
``eg_last`` through a two-way multiplexer. Entries 2 and 3 are behind clock gates, and each is clocked
only while the entry below it is full. ``eg_ready`` and ``eg_valid`` are registered before any logic
uses them, in 16 copies for the multiplexer and 16 for the queue, so that each copy drives one group of
bits. The queue therefore learns one cycle late that a word has moved. In that cycle entry 0 still holds
the word that has gone, and the ports show entry 1.

The ready toward the assembler (``in_ready``) is a flop that promises a cycle ahead. While it is high, a
word that the assembler shows in the next cycle is taken, so the assembler can register ``in_ready``
before it acts on it. It is high only when the entries in use, together with the word already promised,
leave room for one more, whatever ``eg_ready`` does meanwhile.

Four entries are the fewest that carry one word a cycle while ``eg_ready`` stays high. One holds the
word that has moved but is not yet seen to have moved, one the word on the ports, and two the words that
``in_ready`` has promised. With three entries a stream would carry three words in four cycles.

ODU-AIS
-------

A hole's payload is ODU-AIS at the hole's frame position. A frame is 4 × 3,824 = 15,296 bytes. Every byte
is 0xFF except frame bytes 0 to 13 of each frame: F6 F6 F6 28 28 28 (FAS), then MFAS (the frame count mod
256), then seven zero bytes (OTU overhead). A hole whose cell contains the start of a frame (offset above
15,168) carries the MFAS of that next frame, and a hole with offset 0 to 13 carries the rest of the
current frame's 14 overhead bytes.

Frame phase
-----------

The frame-phase entry of each (stream, flow) gives the byte offset (0 to 15,295) and the frame count
(MFAS) of sequence number 0, and the top bit of the last released sequence number. With *O* and *F*
the entry's offset and frame count, cell *n* of a flow starts at frame-stream byte *B* = *O* + 128 *n*.
Its first byte has the frame offset *B* mod 15,296 and the frame count *F* + *B* / 15,296 (mod 256).

Because 65,536 cells are 8,388,608 bytes, that is 548 frames and 6,400 bytes, a sequence wrap moves the
phase. When a release of the flow (data or hole) has top bit 0 and the entry's stored top bit is 1, the
assembler first adds 6,400 to the offset (mod 15,296, carrying 1 into the frame count) and 548 to the
frame count (mod 256), and then uses the entry. The stored top bit is updated on every release. A rebase
never jumps 32,768 or more, so a jump across 65,535 also shows as a falling top bit and is corrected the
same way.

Each release reads its entry as it enters the assembler and writes it back two cycles later, with the
wrap applied and bit 22 set to the release's bit 15. A register access to a stream's table waits while
that stream has a release in this read-modify-write, so the two never interleave. A written offset of
15,296 or more is stored less 15,296. All entries are cleared to zero in the 256 cycles after reset.

Fill and loss counters
----------------------

Per (stream, flow) the assembler counts fills (holes sent) in bits [31:0] and losses (loss events, one
per bad copy) in bits [63:32] of one ``fakeram_256x64`` word per stream, each wrapping. All counters are
cleared to zero in the 256 cycles after reset. The update pipeline starts one operation every second
cycle, a read and a write-back three cycles later, with forwarding from the previous operation. At each
start a fill goes first, then a register operation (read or clear), then the oldest loss event. Fills
come at most one in 4 cycles, so a fill waits at most one cycle and never overflows, and losses are
served at one in 4 cycles at worst. Loss events wait in a queue of 8 per stream, and an event that finds
the queue full is dropped and counted in that stream's ``LOSS_OVERFLOW``.

The slice's ``loss_merge`` loses no event. It queues up to three events per lane, one per staging
buffer, and passes one event a cycle to the assembler, taking the lanes in turn. A bad copy keeps its
buffer, and with it its credit, until the merge has taken its event, which leaves no room for a fourth
event from that lane whatever the fabric's credit turnaround. A stream's ``LOSSES``, summed over its
flows, plus its ``LOSS_OVERFLOW`` therefore equal its slice's ``BAD_CRC`` over the same
interval, once the events in flight have been counted.

A counter clear is an operation in the same pipeline. Updates started before it are cleared, and updates
started after it count from zero. Loss events still queued when the clear starts are counted after it.
Register reads of the counters also pass through the pipeline and return every update started before
them.


Header errors that stay undetectable
====================================

The header has no check of its own, and the egress CRC is regenerated, so the unit cannot detect every
header error. A CRC field error makes a bad copy, which is counted and covered by the other plane. Flow
bits [9:8] in error give a slice discard. The errors below pass.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Error
     - Effect
   * - Sequence number moved inside the window to a number not yet arrived (bits [5:0], or any bits that
       land in the window)
     - The payload leaves under the wrong number. The real copy of that number reads as a duplicate, and
       the displaced number comes from the other plane or leaves as a hole.
   * - Local flow moved to another open flow of the slice, with the number inside that flow's window
     - The payload leaves in the wrong flow, as above.
   * - Local flow moved to a closed flow
     - The closed flow opens at a wrong number. Its own copies are discarded as outside the window until
       the wrong cell has left and a rebase follows.
   * - Sequence bit *k* (6 to 14) set in error on a copy of a flow with no cell waiting
     - The flow rebases to *s* + 2\ :sup:`k` − 12, and the numbers that the wrong cell walks leave as holes.
       Its correct copies below that base then read as behind and are discarded (``WINDOW_DISCARDS``).
   * - Sequence bit 6 set in error on a copy of *n*, with *n* at most 62 past the window base, while a
       number after *n* has arrived (the slower plane's copy in steady traffic, or the first number after
       a pause when the faster plane lost it)
     - The window slides to *n* + 1 and the copy is kept as *n* + 64. Its payload leaves as *n* + 64,
       and the real copies of *n* + 64 read as duplicates. The real copies of the numbers in between then
       read as late, so the late store overflows and copies fall outside the window, and a few dozen
       delivered numbers leave as holes (Protocol models, Sequence bit error). A number *n* that the
       other plane lost leaves as a hole.
   * - Sequence bit 6 set in error on a copy of *n* while older cells of the flow wait and no number from
       *n* on has arrived (the faster plane's copy in steady traffic)
     - The copy rebases the window over the waiting cells to *n* + 52 and is kept as *n* + 64. The engine
       walks the numbers from the newest waiting cell to *n* + 63, the real copies of *n* to *n* + 51 read
       as behind and are discarded (``WINDOW_DISCARDS``), and they leave as holes. In the reference model
       plane A's copy of 150 with bit 6 in error, in steady traffic at D = 282, 564 and 846, sends 64
       delivered numbers as holes, with 131 window discards.
   * - Sequence bit *k* (7 to 14) set in error on a copy of *n* while older cells of the flow wait
     - The copy rebases the window over the waiting cells and is kept as *n* + 2\ :sup:`k`. The engine
       walks the numbers from the newest waiting cell to *n* + 2\ :sup:`k` − 1 and sends those not in the
       late store as holes, or, when these are more than 255, jumps to *n* + 2\ :sup:`k` − 12. The real
       copies below the new base read as behind and are discarded (``WINDOW_DISCARDS``) until the sequence
       reaches it, so about 2\ :sup:`k` − 12 delivered numbers are lost, from 116 for bit 7 to 16,372 for
       bit 14. In the reference model plane B's copy of 100 with bit 7 in error sends 125 delivered numbers
       as holes, with 254 window discards.
   * - Sequence bit 15 set, or any sequence bit from 6 up cleared, in error
     - The copy reads as behind E and is discarded (``WINDOW_DISCARDS``).


Protocol models
===============

The merge rules are model-checked in Murphi, with one model of the messages between fabric, filter, late
store, queue and release engine, and one model of the bitmap pipeline cycle by cycle. ``make model`` runs
both outside CI and fails on a model error or on a run of more than five minutes. ``make model-variants``
turns each design switch off in turn and fails unless every variant gives a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 10 18

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``merge_messages``
     - 2 flows (5 cells and 1 cell), window 4, sequence space 32, descriptor sequence 3 bits, skew 1
       cell, rebase hole limit 6, 1 late entry, 2 faults (each a lost copy or a copy with the window bit
       in error), 1 close, 1 reset, 2 fabric sequences (one number skipped, jump of 6)
     - 6,309,962
     - 237 to 254 s (2 threads)
     - no error, liveness proved
   * - ``bitmap_pipeline``
     - 2 flows, window 4, sequence space 16, skew 1 cell, 5 requests (copies of 0 to 5 and advances up
       to 7 past E)
     - 4,672,407
     - 51 to 56 s (2 threads)
     - no error

The copies with the window bit in error add no states to the message model, because two faults never
reach a copy that the design discards (see Sequence bit error), so the fault is never sent. With
``SEQUENCE_ERRORS`` = 0 the model has the same 6,309,962 states.

The design's sizes are scaled down as follows. The bitmap pipeline model keeps a sequence space of 16,
in which every copy 4 to 7 past the base that no slide takes rebases.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Design
     - Message model
   * - Window
     - 64
     - 4
   * - Sequence number, descriptor sequence
     - 16 bits, 7 bits
     - 5 bits, 3 bits
   * - Offset of a queued head from E
     - 0 to 127
     - 0 to 7
   * - Skew, and so the rebase below the copy
     - 12 cells
     - 1 cell
   * - Slide range (*s* − W), with an arrival from
     - 64 to 127, *s* − 64
     - 4 to 7, *s* − 4
   * - Rebase (*s* − W), empty window or over waiting cells
     - 64 to 32,767
     - 4 to 15
   * - ``REBASE_HOLES_MAX``, and the gap that a jump writes
     - 255, up to 243
     - 6, up to 5
   * - Late store full
     - every entry taken, the insert in flight counted
     - the one entry taken

A rebase over waiting cells queues a jump ahead of the copy, a descriptor with no slot that carries the
copy's whole number. The engine takes the jump when it reaches the head of the queue, before the next
head, and then moves E to the copy less the skew. The numbers from the old E on become the rebase gap
when the copy lies at most ``REBASE_HOLES_MAX`` past the old E, and otherwise the gap is zero and the
order check accepts the jump in the sequence, as after a rebase past the hole limit. A jump that finds E
already past the copy less the skew leaves E alone. The copy behind the jump then lies one past E, so its
3 bits place it, however far it was from the waiting cells.

The models made the following rules necessary, and each is stated in its section above. With the rule
switched off a model gives the counterexample named. Each counterexample but those of the rebase over
waiting cells and the jump is a testbench scenario under the same name in ``tests/cases``. Plane A is 0
and plane B is 1 in the traces, and flow 0 sends 30, 31, 6, 7 and 8 in the fabric's jump of 6.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Rule
     - Counterexample without it
     - Scenario
   * - Late store
     - a late copy queues behind a later head, whose hole phase sends its number as a hole
     - ``murphi_late_store``
   * - Conditional clear of the passed positions at the advance
     - after a late overflow the advance flips the position back
     - ``murphi_late_overflow``
   * - Empty window for a rebase of E
     - a copy rebases E while cells wait, and the rewrite clears the arrival of a kept cell inside the new
       window
     - ``murphi_rebase_waits``
   * - Rebase over waiting cells
     - flow 0 loses 31 on both planes. A's copies of 6 and 7 and B's copy of 6 lie 8 and 9 past the base
       while 30 waits and are discarded. B's 7 then rebases the empty window past the hole limit, and 6
       leaves as a hole although both planes delivered it
     - none
   * - The engine moves E at the jump (``JUMP_MOVES_E``)
     - after a core reset flow 0 loses 6 on plane A and 31 on plane B, and A's 7, 9 past E, rebases the
       window over the waiting 30. With E left at 31, the 3 bits of 7 place it at 31, and its payload
       leaves under that number
     - none
   * - A close waits until the engine holds no head of the flow
     - the close completes with the head held, and the stale head leaves into the reopened flow
     - ``murphi_close_reopen``
   * - The engine drops a held head of a closing flow
     - the held head leaves after the close
     - ``murphi_close_held_head``
   * - Whole-word forwarding
     - both copies of one cell are kept
     - ``murphi_pipeline_forwarding``
   * - No grant in a write cycle
     - a macro is read and written in one cycle
     - ``murphi_pipeline_aligned``
   * - E updates through the filter's arbiter
     - E moves under a copy in the pipeline, and a normal copy is filed as late
     - ``murphi_pipeline_advance``

The switch ``SLIDE_NEEDS_ARRIVAL`` (a slide only while a number from *s* − 4 on has arrived) gives no
counterexample, so ``make model-variants`` fails on it (7,829,728 states in 278 s, no error
trace). A slide without that arrival only moves the base less far than the rebase over waiting cells
would, and the copy it keeps lies within the descriptor's reach of the waiting cells, so every check
still holds.

The model of the bitmap pipeline reads in one cycle, decides in the next and writes in the third, and
the RTL has one more stage ahead of the decision. The scenario ``murphi_rebase_other_plane`` keeps the
case in which the other plane's copy rebases a flow, and ``murphi_rebase_waits`` the case in which a
copy 66 past the base rebases the window over the waiting 100 and 101. The reference model gives the
releases of both under the jump: it finds E at 102, and the copy walks 102 to its own number.

The message model commits a head when the engine takes it and both planes have passed its cell, which
stands for the commit at the hole phase. The commit moves E past the head, clears the passed positions
from the later of E and the window base, moves the base to E unless it is already past it, and walks the
rebase gap and then the skew below a rebasing cell, each number from the late store or as a hole. A
rebase past the hole limit, of an empty window or at a jump, walks only the skew, and the order check
accepts that one jump provided no kept cell is skipped. The model also checks that the window base
equals E whenever a flow rebases with an empty window, and that a first good copy discarded ahead of the
window never leaves as a hole unless the other plane's copy is kept. The bitmap pipeline model sends one
advance for a head with numbers to walk, which clears the passed positions in plane A and moves E and the
base in the decision stage. Both models follow the present rules, as does the Python reference model.

Sequence bit error
------------------

A fault of the message model can be a copy with the window bit (bit 2 in the model, bit 6 in the design)
set in error, in place of a lost copy. Every copy ahead of the window base now rebases or slides, so the
design discards such a copy only where it lands behind the base, and the model sends it only there. It
then reads as behind and is discarded. Elsewhere the copy is kept under the wrong number, and the checks
would report its payload. The unit cannot detect this header error (see Header errors that stay
undetectable), so the model does not check its outcome. Sent anywhere, the fault fails the model after
630 states: A's copy of 30 opens flow 0 and A's 31 is queued, B's 30 is a duplicate, and A's copy of 1
(the fabric skips 0) arrives with the window bit set, as 5. It lies 7 past the base, no number from 1 on
has arrived and 30 and 31 wait, so the window base is rebased to 4 and the copy is kept as 5.

The reference model gives the following outcomes in steady traffic (a full-rate flow, plane B 40 cycles
behind). Plane B's copy of 150 carrying 214 at D = 564 sends the payload of 150 out a second time as 214,
9 copies overflow the late store, 61 are discarded outside the window, and 37 delivered numbers (177 to
213) leave as holes. With plane A losing 130 after a pause longer than D and plane B's copy of 130
carrying 194, the payload of 130 leaves as 194, 9 copies overflow, 61 are discarded and 38 numbers leave
as holes. With plane B's copy of 130 bad instead, only 130 leaves as a hole. Plane A's copy of 150
carrying 214 rebases the window base to 202 at D = 282, 564 and
846. The jump finds E at 150, and the engine walks 150 to 213 and sends the payload of 150 as 214, so 131
copies are discarded and 64 delivered numbers (150 to 213) leave as holes. These figures are the same as
under the rule before the jump.

A copy of *n* that carries *n* + 2\ :sup:`k` with *k* from 8 to 14 (a sequence bit set in error) lies 256
to 16,384 past the base, and now rebases the window over the waiting cells too, where the rule before
the jump discarded it and the other plane's copy filled its place. The flow then jumps. Its next cell
leaves as *n* + 2\ :sup:`k` with the payload of *n*, and the flow's copies below the new base are window
discards until the sequence reaches it, about 2\ :sup:`k` × 17 cycles. In the reference model at D = 282,
564 and 846 the figures do not depend on D.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Copy of 150 carrying
     - Holes
     - Window discards
     - Delivered numbers never sent
     - Rule before the jump
   * - 406 (bit 8), plane A
     - 12 (394 to 405)
     - 515
     - 244 (150 to 393)
     - 1 window discard, 150 from plane B
   * - 406 (bit 8), plane B
     - 253 (153 to 405)
     - 510
     - 0
     - the same
   * - 662 (bit 9), plane A
     - 12
     - 1,027
     - 500
     - the same
   * - 1174 (bit 10), plane A
     - 12
     - 2,051
     - 1,012
     - the same

Bit 15 set lands 32,768 or more past the base and is still discarded, and a bit cleared in error reads as
behind, as before.

Reference model cases of the jump
---------------------------------

The reference model (``make model-check``) shows the jump on two cases whose cells wait long enough for
a run lost on both planes to pass the window. In the stalled case one flow runs at full rate with plane B
61 cycles ahead, D = 595 and the egress stalled from cycle 1,500 on. With *n*\ :sub:`0` the flow's first
number, 236 before the wrap, the first run starts at *n*\ :sub:`0` + 101 and a second one at
*n*\ :sub:`0` + 240 or + 260. Two runs in one stall are lost while the same
cells wait. In the case of two walks in a row, flows 7 and 8 rebase on gaps of 255 and 246 and their walks
run back to back, and flow 9 (D = 846, plane B 120 cycles behind) loses its run right after their
rebasing copies. The figures are the same at ``LANES`` = 2, 3 and 4 (``make_cases.py --jump-table``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Case
     - Holes before
     - Discards before
     - Delivered as holes before
     - Delivered never sent before
     - Holes
     - Discards
     - Lost numbers never sent
   * - Stalled to 4,378, run of 128
     - 163
     - 73
     - 35
     - 0
     - 128
     - 0
     - 0
   * - Stalled to 6,500, run of 255
     - 9
     - 69
     - 9
     - 24
     - 255
     - 0
     - 0
   * - Stalled to 6,500, run of 256
     - 9
     - 67
     - 9
     - 23
     - 12
     - 0
     - 244
   * - Stalled to 7,500, run of 300
     - 9
     - 97
     - 9
     - 38
     - 12
     - 0
     - 288
   * - Stalled to 20,500, run of 1,000
     - 12
     - 226
     - 12
     - 99
     - 12
     - 0
     - 988
   * - Stalled to 10,500, runs of 128 and 300
     - 12
     - 194
     - 12
     - 83
     - 140
     - 0
     - 288
   * - Stalled to 8,500, runs of 128 and 255
     - 12
     - 48
     - 11
     - 11
     - 383
     - 0
     - 0
   * - Two walks, run of 128
     - 159
     - 69
     - 31
     - 0
     - 128
     - 0
     - 0
   * - Two walks, run of 192
     - 192
     - 0
     - 0
     - 0
     - 192
     - 0
     - 0
   * - Two walks, run of 256
     - 12
     - 0
     - 0
     - 0
     - 12
     - 0
     - 244
   * - Two walks, run of 300
     - 12
     - 0
     - 0
     - 0
     - 12
     - 0
     - 288

With the jump no delivered cell leaves as a hole or goes missing in any case. Every run leaves one rebase,
a run of up to 255 numbers leaves exactly as holes, and of a longer run only the last 12 numbers leave,
as holes, and the sequence jumps over the rest. At most 150 cells and 151 queue entries
are held, within the 249 slots and 244 entries at which the filter stops granting copies. The model
holds no lane, so a case above these would not be valid. Before the jump the stalled case lost 35
delivered cells as holes for a run of 128, and every longer run lost up to 99 delivered numbers
outright, since the copies were discarded until the waiting cells had left and the empty window then
rebased past them.

What the models leave out
-------------------------

* Time. The message model is untimed. A head's hole phase may start only when both planes have passed
  its cell, which stands for the skew limit and D − 16 ≥ 266. The fabric keeps each plane within one
  cell of the other and is otherwise unbounded, so copies can run beyond the window of a waiting head and
  slide it. The direct E write, the filter's later move of the base and the engine's jump are one step
  each.
* Faults. A lost copy and a bad copy are one event. The only header error is the window bit set in
  error where the design discards the copy, as described above. Other header errors land in the window,
  rebase the window or slide it, which the design accepts, or read as behind.
* Distant copies. The sequence space of 32 reads a copy 16 or more past the base as behind. The fabric's
  jump of 6 takes a rebase over waiting cells 7 and 8 past the base, where the copy lies 8 or more past E
  and so beyond the 3-bit descriptor's reach, both within and past the hole limit. Copies 12 or more past
  the base (192 in the design), which the rule before the jump discarded, are reached only by the
  reference model, for copies 130 to 32,767 past the waiting cells and runs of up to 1,000 numbers.
* Sizes. The slot allocator, the cell buffer and the descriptor queue are unbounded (a slot is a cell,
  and a jump takes none), but slot leaks and double frees are checked. The queue's room margin, the
  filter's list of pending pushes, the slot reserved for the jump and the 11-bit deadline are not
  modelled. A run has at most two faults, one close, one core reset, one skip or jump and one late entry.
  The second flow sends one cell, so the two flows meet only in the queue order and the close's recorded
  pointer. A second cell on it took 327 s and was cut back.
* Cuts for the five-minute limit. The jump needs a sequence space of 32, so that a copy 8 or more
  past E still reads as ahead. With the three fabric sequences of the rule before the jump (no jump, one
  number skipped, jump of 4) and a jump of 12, with the hole limit at 12, the message model had 13.1
  million states and took 270 s for the search alone on two threads. Three sequences gave 8.9 to 9.7
  million states (no jump, jump of 4 and jump of 12, or one number skipped and jump of 12, or no jump, one
  number skipped and jump of 6), and four cells of flow 0 gave 3.2 million but reached neither a late
  overflow nor a slide over lost numbers. On the same machine the model of the rule before the jump
  (9,255,896 states) took 342 s. The sequence without a jump and the jump of 4 are therefore left out.
  Both remaining sequences start like the one without a jump, and the jump of 6 with the hole limit at 6
  reaches every rebase form that the jump of 4 reached and the jump beyond the descriptor's reach. Every
  cover point is still hit and every switch but ``SLIDE_NEEDS_ARRIVAL`` still gives its counterexample.
  With three faults and the jumps of 7 and 8 an earlier message model had 13.8 million states and ran past
  300 s on four threads, and the restart behind E (a jump of half the space) is left out. With 6 requests
  the pipeline model passed 23 million states in 15 minutes on one thread without finishing, so it runs
  with 5. The times were taken on a shared machine and vary with its load, so a heavily loaded machine
  can stop the message model at the limit.
* The pipeline model's copies carry 0 to 5 from a flow at E = W = 0, so it reaches slides 4 and 5 past
  the base and the rebase over waiting cells 5 past it. With copies of 0 to 7 it reaches the whole
  slide range and passes with 19,068,293 states in 188 s on two threads, too close to the limit to be
  the default.
* Both models reach an advance that finds the window base already past its head, which then writes E
  alone. In the pipeline model it follows a rebase over waiting cells. A jump that finds E already past
  its copy less the skew was reached by no run of the 13.1 million states above, and the reference model
  checks it.
* The pipeline model has no queue or late store. It checks that the pipeline's words and decisions equal
  those of the same requests applied one at a time in issue order. It leaves out the direct E write of a
  head with nothing to walk and the 256-cycle clear.

Sizing
======

``LANES`` is set once in ``harderwijk_pkg`` and never overridden at an instance. The unit works at 2, 3
and 4, with throughput in proportion, and each lane pair of a slice adds about 7,700 cells. The first
synthesis ran at ``LANES`` = 4 (slow corner, 0.709 ns) and gave 443,189 cells, of which 90,549 in each
slice. The plan's size of 290,000 cells cannot be reached at any accepted value, so ``LANES`` is set to
**2**, the lowest, and the figures marked † are stated for it.

The planned size is therefore about **360,000** synthesized cells at ``LANES`` = 2. It is what the RTL
needs at that value, neither padded nor cut to meet an earlier plan.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Slice
     - Assembler
     - Top
     - Unit
   * - First, ``LANES`` = 4 (commit 1d7b905)
     - 90,549
     - 69,917
     - 11,074
     - 443,189
   * - ``LANES`` = 2, commit 3e91be5
     - 59,366
     - 69,917
     - 11,074
     - 318,455
   * - ``LANES`` = 2, commit 2873ac2
     - 65,469
     - 69,716
     - 26,088
     - 357,680
   * - ``LANES`` = 2, the sign-off runs (top: run 30)
     - 65,457
     - 69,707
     - 27,817
     - 359,352
   * - ``LANES`` = 2, with the function fixes (run 47)
     - 70,537
     - 69,707
     - 27,748
     - 379,603

The unit counts four slices, the assembler and the top. Between the first synthesis at ``LANES`` = 2
and commit 2873ac2, the release rules were changed (late store, rebase and draining close), and the top
gained the egress output registers, the register bus stages and the release pipeline registers. The
function fixes after the freeze (see Rebase and Egress cells) added about 5,100 cells to each slice. The
layouts add buffers, so the placed count is higher than the synthesized one.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``clk_core``
     - top port, from the chip's tree
     - 0.709 ns
     - everything but the two below
   * - ``clk_sensor``
     - ``clk_core`` / 28 from ``sensor_clock_divider``
     - 19.852 ns
     - ``sensor_controller`` and the sensor macro
   * - ``clk_reg``
     - top port
     - 10 ns
     - the host side of ``register_port``

The top's ``clk_core`` tree starts at the clock port in the middle of the south edge and runs up a trunk of
BUFx24 buffers on the die's centre line, with a stop in the south strip, in each of the four channels and in
the north strip. Each stop drives a tap for the top's registers nearest to it and a tap for each partition
whose clock pin faces it, since every partition takes its clock in the middle of its edge that faces the
assembler. Trees are built only below the taps, so no branch runs over a partition. The trees behind the
clock gates and behind the sensor clock's multiplexer are built first, so that the taps' trees take in their
delay.

Port budgets between the levels count from the mean clock arrival at the registers of each level (see
Partition port budgets). Each tap therefore gets delay buffers of about 18 ps at its input until the mean
arrival at its registers is within half a buffer of the latest tap's. The taps of the top's own registers take
BUFx12f in SLVT, the partitions' taps BUFx4f in LVT like the partitions' own trees. From the slow to the fast
corner an LVT BUFx4f chain's delay falls to 0.57 of itself and the trunk's to 0.68, so with LVT delay cells
the south strip's 21 buffers, balanced at the slow corner, put its port registers 40 ps before the mean at the
fast corner (run 34); SLVT cells fall to 0.64, and the south strip's registers stay within 17 ps of the egress
registers' mean at both corners (run 35). A partition's mean is the arrival at its
pin plus the mean from the pin to its registers, which the partition writes with its views for each corner. At
the slow corner the present views give 281.4 ps for ``merge_slice`` and 297.2 ps for ``assembler``. The taps
are balanced at the clock tree and global route stages on estimated wires, which put the top's own trees 45 to
65 ps later than extraction does and a partition's path to its pin about 30 ps later, so on the routed layout
the partitions' registers came 13 to 32 ps after the top's mean (run 31). The first setup round of the timing
ECO therefore takes one delay buffer out of a partition's tap for every 18 ps by which its registers follow
the top registers' mean on the extracted wires, the reference that the port budgets use (six buffers in
run 32). A single tree over the whole die, built without the trunk, took 14 to 27 levels and
820 ps. On a port path, whose budget counts from a register's clock arrival, the timer removes no pessimism
for the part of the tree that both ends share, so the 5% derates on that longer tree cost the lane and egress
paths about 50 ps more than on the trunk.

``clk_sensor`` is a register in ``sensor_clock_divider`` that toggles every 14 ``clk_core`` cycles and
stays low while the core is in reset. It is a generated clock (divide by 28), synchronous to
``clk_core`` and defined at the output of the ``clock_mux`` behind that register. The enable and result
paths between the two clocks are flop-to-flop paths of one clock family, timed as single-cycle paths at
the ``clk_core`` period without a synchronizer.

The one exception between ``clk_core`` and ``clk_sensor`` is a hold false path to the reset pins of the
sensor domain's ``reset_synchronizer``, so their removal check is not timed in ``func``. The flop that
drives those pins belongs to the same core reset stage as the divider's reset and is released in the
same cycle, and ``clk_sensor`` then stays low for 14 ``clk_core`` cycles, so the release never comes
near a sensor edge. Timed, the removal check would compare the release with a ``clk_sensor`` edge in the
same cycle, which the divider does not produce, and would fail because that clock's tree is about 400 ps
later than the core flops'. In ``shift`` the sensor clock is ``clk_core`` and the check is timed. There the
sensor flops take the clock through the multiplexer and its tree, up to 220 ps after the core flops at the
slow corner, so the layout delays the release with buffers until the check against the divided clock is met.
That clock comes about 100 ps later still, which leaves the shift check that much to spare. The release's
recovery check keeps 467 ps of slack in ``func`` at SS (run 30), against the divided clock's next edge.

``clk_reg`` is asynchronous to both. The register port captures the host's address and data in
``clk_reg`` and sends a request flag into ``clk_core`` through a two-flop synchronizer, and the core
returns an acknowledge flag and an idle flag through two flops each. The address, write data and read
data are stable for at least two cycles of the receiving clock before they are sampled, so they need no
synchronizer, only a maximum delay of one ``clk_core`` period and no hold check. These are the only
timing exceptions between ``clk_reg`` and ``clk_core``.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, every
clock runs at 10 ns (100 MHz), and a ``clock_mux`` passes ``clk_core`` in place of the divided clock, so
the sensor domain shifts with the rest. ``test_mode`` may change only while the core is in reset, because
the clock mux does not switch without a glitch. Every ``clock_gate`` takes ``scan_en`` as its test
enable, so gated registers shift while ``scan_en`` is high and capture under their functional enables.


Timing exceptions
-----------------

The table lists every timing exception of the top's constraints, by file and line, with the endpoints
that it covers on run 30's final layout. The partitions' constraints hold none: besides their clocks and
port delays they only set ``test_mode`` and ``scan_en`` by case analysis, as the top does. For a false
path inside one clock, or between the two clocks of one family, the last column gives what backs it.

.. list-table::
   :header-rows: 1
   :widths: 9 24 17 27 23

   * - Line
     - Exception
     - Endpoints
     - Reason
     - Backed by
   * - func 69
     - false path from ``clk_sensor`` to ``scan_out``
     - 1, ``scan_out[0]``
     - The sensor controller's flops end chain 0. Nothing captures ``scan_out`` in ``func``.
     - ``shift``, where ``clk_sensor`` is ``clk_core``, times the link.
   * - func 78
     - false path through the partitions' ``scan_out`` pins to ``clk_core``
     - 78: 14 scan inputs of top flops, 64 ``scan_in`` pins of partitions
     - ``scan_en`` is 0, so no chain link is captured. The partitions give their scan ports 100 ps in
       ``func``, which leaves no top wire a budget.
     - The testbench's assertion that ``scan_en`` and ``test_mode`` are 0 in every cycle of every
       functional run, with random bits on ``scan_in``, so a gate-level run fails if a chain reaches a
       functional flop. In RTL each partition passes ``scan_in`` through to ``scan_out``, so in the
       gate-level runs of every level the random bits reach the first flop of each stitched chain of
       that level, the assembler's and the top's segment included (``runs/scan-data-gate-level.rst``).
   * - func 79
     - false path through the partitions' ``scan_in`` pins
     - 80, every ``scan_in`` pin of the five partitions
     - as line 78
     - as line 78
   * - func 91
     - no setup check to the scan input of any ``clk_core`` flop
     - 7,750 scan inputs
     - The top's links hop up to 500 µm between the strips and channels. Their hold stays timed.
     - as line 78
   * - func 97
     - maximum delay of 10 ns from ``clk_core`` to the scan inputs of ``clk_reg`` flops
     - 1, the scan input of ``u_register_port.reg_rdata[3]``
     - a scan link between the clocks, used only at the 10 ns shift clock
     - a bound, not a false path
   * - func 113
     - maximum delay of 709 ps from ``clk_reg`` to ``clk_core``
     - 51: the request's write, address and data, the request flag's synchronizer, ``scan_out[1]``
     - The register port's held fields and flags (see above). Chain 1 ends on a ``clk_reg`` flop.
     - a bound, with the crossings entered in the sign-off configuration
   * - func 114
     - no hold check from ``clk_reg`` to ``clk_core``
     - 51, as line 113
     - as line 113
     - between asynchronous clocks
   * - func 115
     - maximum delay of 709 ps from ``clk_core`` to ``clk_reg``
     - 35: ``reg_rdata``, the acknowledge and idle synchronizers, one scan input (line 97 applies)
     - as line 113
     - a bound
   * - func 116
     - no hold check from ``clk_core`` to ``clk_reg``
     - 35, as line 115
     - as line 113
     - between asynchronous clocks
   * - func 121, 122
     - maximum delay of 709 ps and no hold check from ``rst_core_n``
     - 2 each, the reset pins of the core reset synchronizer
     - The reset asserts asynchronously and must reach both flops in one cycle.
     - asynchronous port
   * - func 123, 124
     - maximum delay of 10 ns and no hold check from ``rst_reg_n``
     - 2 each, the reset pins of the register reset synchronizer
     - as lines 121 and 122
     - asynchronous port
   * - func 134
     - no hold (removal) check to the reset pins of the sensor domain's synchronizer
     - 2
     - The release comes in the cycle that releases the divider, and ``clk_sensor`` then stays low for 14
       ``clk_core`` cycles (see above).
     - No assertion or proof. The argument rests on the divider's RTL. ``shift`` times the same removal
       check, and the recovery check is timed in ``func`` (+467.5 ps at SS, run 30).
   * - shift 52
     - no hold check from ``clk_reg`` flops to any data input
     - 138: 137 scan flops, ``u_reg_reset.rst_sync_n``
     - ``scan_en`` is 1, so scan flops take their scan input, and ``clk_core``'s tree is some 700 ps later
       than ``clk_reg``'s.
     - No assertion. A scan flop with ``scan_en`` held at 1 ignores its data input by its own function,
       which the scan shift check exercises on every chain. ``u_reg_reset.rst_sync_n`` is no scan flop and
       does capture its data input in ``shift``. That path lies inside ``clk_reg``, whose tree is the same
       in both modes, and ``func`` times its hold (+58.1 ps at SS, run 30).
   * - shift 65, 66
     - maximum delay of 10 ns and no hold check from ``rst_core_n`` and ``rst_reg_n``
     - 4 each, the reset pins of both synchronizers
     - as lines 121 to 124
     - asynchronous ports

The 17 exceptions cover 7,923 of the 19,640 endpoints timed in ``func`` and 142 of the 19,640 in ``shift``.
The sign-off command's whole run on run 30 reported 21 exceptions, since it also counts the four case
analyses, and 8,238 of 31,457 endpoints by its own count of both modes.

The endpoints were counted by ``flow/count_exceptions.tcl`` in a layout session on the top's final
database, with the partitions' slow views, one mode a session. It reads the mode's constraints with every
exception recorded and left out, then searches, for each exception, the paths that its own ``-from``,
``-through`` and ``-to`` select, of its own check (setup, hold or both), and counts and classifies their
endpoints by cell and pin. To see that no exception hides a functional path, every endpoint class was
checked: each false path ends only on scan inputs, the partitions' scan pins, ``scan_out``, the
synchronizers' reset pins, or, in ``shift``, the data inputs of flops that take their scan input. The one
exception to this, ``u_reg_reset.rst_sync_n`` in ``shift``, is timed in ``func``. The crossings between
``clk_reg`` and ``clk_core`` keep a maximum delay and end only on the register port's held fields, its
synchronizers and the chain end on ``scan_out[1]``.


Resets
======

``rst_core_n`` and ``rst_reg_n`` assert asynchronously and are released through a
``reset_synchronizer`` (two flops) in their own clock. All other logic resets synchronously, because
ASAP7 has no scan flop with an asynchronous reset. The top passes the synchronized core reset through two
pipeline registers to the ``rst_n`` of every partition, and each partition registers it once on entry.
The top's own core logic takes an equal third register, so every core flop leaves reset in the same
cycle, 5 ``clk_core`` edges after ``rst_core_n`` rises.

The second and third stages are copied so that no reset flop has to reach across the die in one cycle.
Each partition and each egress stream has a copy of the second stage (``slice_reset_n[0]`` to
``slice_reset_n[3]``, ``assembler_reset_n`` and ``egress_stage_n``), which can stand between the south
strip and its loads. The third stage has one copy for the top's own logic (``top_reset_n``), one for each
slice's release registers in the channels (``release_reset_n``, from that slice's second-stage copy) and
one for each egress stream in the north strip (``egress_reset_n``). The copies leave the latency
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset
     - What it does alone
     - Minimum length
   * - ``rst_core_n``
     - Resets all ``clk_core`` logic, the four slices and the assembler. Every flow closes, registers and
       counters return to their reset values, and cells in progress on the lanes and the egress streams
       are abandoned. The reset reaches the core logic at the fourth ``clk_core`` edge after ``rst_core_n``
       falls. Until then the core runs on, so lane credits, egress words and the acknowledge of an access
       that it finishes can still leave. From that edge ``pa_link`` and ``pb_link`` are low, and no
       credit, egress valid or new acknowledge leaves until the release. ``clk_sensor`` stops low. A register handshake that is open
       is served once after the release, and the host sees one ``reg_ack`` for it. An access that was
       acknowledged before the reset and is still held by the host is served again, which is harmless
       because a write only sets or clears a value and a read changes nothing.
     - 4 ``clk_core`` cycles (2.8 ns)
   * - ``rst_reg_n``
     - Resets the ``clk_reg`` side of the register port. ``reg_ack`` falls and the handshake is abandoned.
       An access that the core has already started completes (a write takes effect) without an
       acknowledge. The next request is taken once the core side reports idle. The registers keep their
       values.
     - 2 ``clk_reg`` cycles (20 ns)

After the release each slice clears its bitmaps, its copy of E and its flow-state memory, one flow a
cycle, and raises ``pa_link`` and ``pb_link`` after the 256th write, about 263 cycles after
``rst_core_n`` rises. The assembler clears its frame-phase tables and counters in the same 256 cycles,
and the slices release nothing before their own clear ends. A register request during a clear waits
until it ends. The sensor domain's synchronizer is driven by a dedicated flop of the core reset. Because
the divider stops while the core is in reset, the sensor domain takes its reset in its first two
``clk_sensor`` cycles after the release and leaves it 56 ``clk_core`` cycles after the core logic (2 in
``shift``, where ``clk_sensor`` is ``clk_core``).

The lengths follow from what each reset must clear.

* ``rst_core_n``. Every core flop needs the reset over one ``clk_core`` edge. The synchronizer asserts at
  once and holds the reset for two edges after the release, and the two top stages and the entry register
  pass it on at the same length, so even the shortest pulse reaches every flop and the divider. The
  register handshake needs no length, because the core answers an open request afresh after the release.
  The 4 cycles leave margin for the synchronizer's recovery at the pin.
* ``rst_reg_n``. The ``clk_reg`` side needs one ``clk_reg`` edge. Its synchronizers of the core's flags
  are reset with it and then sample the core's state afresh. The idle flag's synchronizer resets to busy,
  so the host side takes no new request until the core has been seen idle, up to two ``clk_reg`` cycles
  after the release, and no handshake has to be drained. The second cycle is margin for the
  synchronizer's recovery.
* Sensor domain. It needs two ``clk_sensor`` edges, which come after the release because its clock stops
  during the reset.

Floorplan
=========

Outline
-------

The die is seven full-width bands, so that every slice touches both fabric edges and no lane crosses
another slice. From south to north they are the south strip (12.15 µm), ``u_slice3`` (MX), ``u_slice2``
(MX), ``u_assembler``, ``u_slice1`` (R0), ``u_slice0`` (R0) and the north strip (20.25 µm). Mirroring the
two southern slices makes all four release ports face the assembler. The partition bands are separated by
10.26 µm channels, and 8.208 µm strips run along the west and east edges, so no top channel is wider than
12 µm. Every size is a multiple of the row height (0.27 µm) or the site width (0.054 µm).

The north strip holds the egress output registers of the four streams (see Egress cells). With their
multiplexers and the repair and hold buffers of the layout they take about 4,100 µm². That filled 76% of
the fences of a 14 µm strip, and the global route overflowed there, so the strip is 20.25 µm high and
about 55% full. Each stream's cells stay in a fence under its quarter of the north edge. The floorplan
fixes the four queue entries of each bit in one column under the bit's port, a few bits to a column, with
the columns at 1.25 flop widths over the ports' span. Left to the placer, the fourth entry of the two
outer streams gathered at the strip's ends, up to 100 µm from its bits, and the router could not finish
there. The columns are fixed until the scan chains are stitched, and move freely after.

The register bus and the time base reach the partitions through register stages in the channels (see
Sizing). The ``cfg_`` register, the return register, the time copy and the reset copy of each partition
stand in the channel that its ``cfg_`` and ``time_now`` pins face, over those pins. The register bus's
request and return chains take a stage in every channel, about 30 µm west of the partitions' ``cfg_`` pins
and clear of the release buses, which fill the M7 tracks over slice 2 east of those pins. The time stage
stands in the channel nearest halfway from the south strip, and the second reset stage of each egress
stream in the channel nearest halfway to the north strip, under its quarter.

Each partition band spans the die less the west and east strips. Its height is its area at 62%
utilization (placed cells with scan flops, plus macros, over 0.62) divided by that width and rounded up
to a pair of rows (0.54 µm), but never less than its macros and their row margin allow. At ``LANES`` = 2
a slice needs 42,840 µm² †, with 13,370 µm² of macros (8 × 16.72 × 84, 2 × 16.72 × 42, 8.93 × 42 and
8.36 × 42 µm), and the assembler 32,120 µm² with the sensor and its halo. The south and north strips and
the four channels take 73.44 µm of the height. With band width *W*\ :sub:`b`, the die is
*W* = *W*\ :sub:`b` + 16.416 µm wide and, before rounding,

    *H* = 73.44 + (4 × 42,840 + 32,120) / *W*\ :sub:`b` = 73.44 + 203,480 / *W*\ :sub:`b` µm

high. The die width is the one free choice, and a wider die has a lower aspect. An aspect of exactly
1.1:1 would need a die 472.4 µm wide. The scripts set *W* = 468.018 µm (8,667 sites), which gives

    *W*\ :sub:`b` = 451.602 µm, slice bands 95.04 µm, assembler band 71.28 µm, die 468.0 µm wide and
    525.4 µm high †, an aspect of 1.12.

That is near 1.1:1, and the floorplan check accepts 1.0 to 1.2. The bands, strips and channels add up to
524.88 µm. The die is a little higher, because each band is moved up to put its pins on the top's M4
tracks and the height is rounded up to a pair of rows.

A slice band never goes below the 84 µm cell-buffer macros plus ten rows (2.7 µm) above and below them,
89.64 µm after rounding. The outline was fixed at RTL freeze and is a locked goal (at most 246,000 µm²),
so the scripts keep these band heights, and a later change of a partition's logic changes its utilization
instead. The function fixes after the freeze (see Rebase, Rebase over waiting cells, Late store and Egress
cells) brought the slice to 76,388 cells synthesized, against 70,537 at release 1.0, which needs a band of
100.98 µm at 62%. In its 95.04 µm band it stands at 65.7%, where release 1.0 stood at 63.6%. A smaller
netlist of the same function (75,711 cells, with one register copy less in each lane receiver and narrower
event counts in the slice registers) missed setup at global route by 78 ps with a middle channel of 42 µm
and by 133 ps with 70 µm, so the slice keeps its larger netlist. Synthesis at high effort (74,256 cells on
that netlist) has not been laid out.

Inside a slice, the cell-buffer macros stand in one row in the middle (286 µm with the bitmaps, the queue
and the flow state), plane A logic to the west and plane B logic to the east. Each pair of memories faces
a pin channel of 14.04 µm, but the middle pair (the queue and flow state facing the bitmaps) faces one of
70.20 µm, so that the filter's bitmap and decision stages stand beside the bitmaps' pins. The 256-bit write and read
buses cross the macros on M5 and M6. No macro is rotated, because FinFET poly runs one way. The slice is
placed by timing and routability, so the ends of its late paths are drawn together.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
   * - West
     - ``pa_`` lanes, each slice's in its own band
   * - East
     - ``pb_`` lanes, each slice's in its own band
   * - North
     - ``eg_``
   * - South
     - ``reg_``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_``, ``test_mode``

Each slice has its release, loss, configuration and time ports on its master's south edge. Partition
pins are on M4 only, and the top places each band so that its M4 pins, mirrored or not, fall on the top's
M4 tracks. Each partition's clock pin is in the middle of its south edge. Slices 1 and 2 reach the
assembler across a channel. Slices 0 and 3 reach it over their neighbour on M7, and the
egress buses cross slices 1 and 0 on M7 to the north strip. The assembler has its ``ts_`` pins on its
south edge below the sensor's pin edge.

Sensor
------

The ``thermal_sensor`` macro (30 × 20 µm, pins on a long edge) sits in the middle of the assembler band,
flanked above and below by the cell buffers of slices 1 and 2. It is moved along the M5 tracks by a few
µm so that none of its pins faces a strap pair, and its centre stays within a few µm of the unit's centre,
against the limit of 60 µm. It is placed
R0 with its pin edge to the south. The assembler keeps a 5 µm placement halo around it (a 40 × 30 µm
keep-out) and M1 to M6 routing blockages over the macro and halo, and its abstract carries an M7
obstruction over the same area for the top. Only the sensor's own nets enter the halo, on the pin edge.

Power grid and IR drop
----------------------

The partitions' grids end in M6 straps, which are their power pins. The top carries M8 and M9 straps
(2.0 µm wide, the layers' limit, in a ``VDD`` and ``VSS`` pair every 21.6 µm) from the bumps and reaches the
partition pins through M7 straps (0.544 µm wide, 10.8 µm pitch). The 25 M8 pairs are centred on the die's
height, so a pair runs over each of the north and south strips. In the strips and channels the rows' M1 and
M2 rails reach M7 through via stacks at every M7 strap, and M3 straps (0.09 µm wide, two pairs in every
10.8 µm) join the rows, so that a row of busy cells shares the stacks of the rows beside it. The top's supply
pins are pads on its M9 straps where the bumps land, each 16 µm of a strap. Every strap pair takes bumps:
``VDD`` every 43.2 µm on its ``VDD`` strap and ``VSS`` on its ``VSS`` strap half that higher, so each core
rail has 264 bumps on a 21.6 × 43.2 µm lattice, each over a crossing of its own M8 strap, and neighbouring
``VDD`` and ``VSS`` bumps stand 21.9 µm apart. The rows are set so that the north strip, which draws half
the top's own power, has a ``VSS`` row inside it and a ``VDD`` row 11 µm below it. The chip's bump plan, or
the chip's own top grid, must land on these pads.

The partitions draw about 660 mW of the unit's 680 mW (four slices at 144.8 mW and the assembler at
80.9 mW in their sign-off runs, the top's own cells about 22 mW), so each core bump carries about 3.7 mA.
In the layout tool's solver at the floorplan, with each partition's current spread over its pins, ``VDD``
dropped 0.69% and ``VSS`` 1.14% at the top, where bumps on every other pair gave 1.10% and 1.53%, and 1.6 µm
straps with bumps on every other pair 1.28% on ``VDD``. The top's own cells, which stand dense in the strips and channels,
add most of the top's drop locally: on run 35 they alone dropped ``VDD`` 16.3 mV at the north strip's top
rows, where the partitions alone gave 4.8 mV at most. With the rows stitched on M3, the displaced ``VSS``
strap put back and the bump rows set for the north strip, ``make check-top-ir`` reads 1.435% on ``VDD`` and
1.477% on ``VSS`` on run 40, at the top's own power from its whole run.

``VDDA`` and ``VSSA`` come from two dedicated bumps beside the assembler's centre, 21.6 µm apart, one pad
each on their own M9 straps, which stand as a pair in the gap between core pairs nearest the die's centre.
Two M8 straps of each net (1.6 µm wide) run through the gap between core pairs that crosses the assembler's
``VDDA`` and ``VSSA`` pins, and each bump lands on a crossing of its own M8 and M9 straps. An M7 pair lands
on each of the assembler's ``VDDA`` and ``VSSA`` pins, which are the sensor's M6 rail bars extended past the
halo on its west and east sides, and runs over the assembler alone. The west ``VSSA`` strap lies on the
lattice's ``VSS`` strap at x 208.064 µm, which the floorplan puts back outside the assembler; over the die's
whole height, its absence left 15 to 17 mV ``VSS`` spots in every strip and channel (run 35). At the sensor's 1.5 mA the top's share of the rail is 0.77% (``VDDA``) and
0.67% (``VSSA``) at the floorplan. A bump that missed its M8 strap, as in run 30, fed ``VDDA`` along 270 µm
of its M9 strap in the sign-off solver.

The static IR drop of the levels adds up, so the limit is shared. The sign-off command holds every net of
a level to one limit, so the sensor rail's share inside the assembler is held by a project script on the
assembler's ``VDDA`` and ``VSSA`` voltage maps.

.. list-table::
   :header-rows: 1

   * - Level
     - Every net
     - Sensor rail
     - Core rails with the top
     - Sensor rail with the top
   * - ``harderwijk``
     - 1.6%
     - 1.6%
     -
     -
   * - ``merge_slice``
     - 1.4%
     -
     - 3.0%
     -
   * - ``assembler``
     - 1.4%
     - 0.4% (project script)
     - 3.0%
     - 2.0%

The SRAM power used for IR analysis is 6 mW per ``fakeram_256x128``, 4 mW per ``fakeram_256x64`` and
2 mW per smaller macro, 60 mW per slice and 24 mW in the assembler. The sensor draws 1.5 mA at 0.7 V.
Partitions route signals up to M6 and the top up to M7, where every third track stays free for the
chip's buses.


Scan
====

Each level has 16 chains on ``scan_in`` and ``scan_out``, balanced by length and stitched by location in
the layout. The reset synchronizers' flops, which assert asynchronously, stay off the chains, and no
chain ends on a synchronizer's first stage. At the top, chain *i* runs through chain *i* of ``u_slice3``,
``u_slice2``, ``u_assembler``, ``u_slice1`` and ``u_slice0``, and then through the top's own segment to
``scan_out``. Each chain shifts one flop per 10 ns cycle. In the functional mode ``scan_en`` and
``test_mode`` are 0: the testbench asserts this in every cycle of every run and drives random bits on
``scan_in`` meanwhile, so a gate-level run of it fails if a chain reaches a functional flop. In RTL
each partition passes ``scan_in`` straight to ``scan_out`` (parameter ``SCAN_PASS``), so these bits
also reach a level's chains when its neighbours run as RTL. Synthesis sets ``SCAN_PASS`` to 0, because
the layout drives ``scan_out`` from the stitched chain. That
assertion backs the functional mode's exceptions on the chains: the links through the partitions' scan
ports are not timed there, and at the top no setup check ends on a scan input, since the top's links hop
up to 500 µm between the strips and the channels. The shift mode times every link.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (synthesis)
     - Chain length
     - One load at 100 MHz
   * - ``merge_slice``
     - 27,636 †, of which 13,056 † staging
     - 1,728 †
     - 17.3 µs
   * - ``assembler``
     - 25,006
     - 1,563
     - 15.6 µs
   * - ``harderwijk`` (own)
     - 4,450
     - 279
     - 2.8 µs
   * - Whole unit, per top chain
     - 140,000 †
     - 8,750 †
     - 87.5 µs

The staging flops are 2 × ``LANES`` lanes × 3 buffers × 17 beats × 64 bits. A chain's length is the
level's flop count divided by 16 and rounded up, and one load takes that many 10 ns cycles. The counts
are those of the latest synthesis at ``LANES`` = 2 and are restated from the final netlists.


Partition port budgets
======================

Every partition port is registered on its own side, and every path between levels is budgeted from the
period. The period less the 21 ps setup uncertainty leaves 688 ps. The planning figures at SS are 55 ps
clock to output, 25 ps setup and about 40 ps per 100 µm of buffered M7 wire. A path between a top
register and a partition register gives the top 60% of the period (425 ps), because its wires cross up
to half the die on M7 with one track in three taken. The partition keeps 263 ps, enough for a flop
behind the pin and a few gates. The longest such wire runs about 120 µm † from the assembler over
slice 1 to slice 0, about 50 ps. The ``rel_``, ``loss_`` and ``rel_credit`` buses pass one top pipeline
register in the channel beside the partition. The ``cfg_`` bus runs on two chains of
registers with a stage in every channel: the request chain up from the register port and the return chain
down to the response register in the south strip. Each target has a register of the request and a
register of its return (``cfg_rvalid`` and ``cfg_rdata``) beside its pins, fed from and feeding the stage
in the channel that its pins face, so no register bus hop spans more than one band (about 105 µm). The
stages load every cycle, so no enable crosses a band. A target whose pins face the *n*-th channel from
the south (slice 3 the first, slice 2 and the assembler the second, slice 1 the third, slice 0 the fourth)
takes a request *n* + 1 ``clk_core`` cycles after the register port issues it, and its answer reaches the
response register *n* + 2 cycles after ``cfg_rvalid``. The top's own registers take the request from the
port directly. With one register per target at the halfway channel (run 30), hops of 190 to 400 µm missed
setup by 24 to 28 ps at sign-off.
Each slice's copy of the time base passes a stage on the way too, and so runs two cycles behind
``time_now``, which no slice sees, because its arrival times and deadlines both use its copy.

The plane lanes cross the top without a register, from the die edge through the 8 µm strip into the
slice. The top keeps its locked port delay plus 35 ps for its port buffer and the strip.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 12 12

   * - Ports
     - Dir
     - Other end at the top
     - Delay (ps)
     - Partition keeps (ps)
   * - ``pa_data``, ``pa_valid``, ``pa_start``, ``pa_credit``, ``pa_link``
     - in, out
     - west edge, no register
     - 320
     - 368
   * - ``pb_data``, ``pb_valid``, ``pb_start``, ``pb_credit``, ``pb_link``
     - in, out
     - east edge, no register
     - 390
     - 298
   * - ``rst_n``, ``slice_id``, ``time_now``
     - in
     - reset pipeline, tie, time base
     - 425
     - 263
   * - ``cfg_`` (both partitions)
     - in, out
     - request and return registers of the register bus
     - 425
     - 263
   * - ``rel_``, ``loss_`` (both partitions)
     - out, in
     - top pipeline register in the channel
     - 425
     - 263
   * - ``rel_credit``
     - out, in
     - top pipeline register
     - 425
     - 263
   * - ``eg_data``, ``eg_header``, ``eg_valid``, ``eg_last``
     - out
     - north output registers
     - 425
     - 263
   * - ``eg_ready``
     - in
     - north ready flop
     - 355
     - 333
   * - ``ts_enable``, ``ts_start`` (``clk_sensor``)
     - in
     - sensor controller flop
     - 11,911, min 300
     - 7,920
   * - ``ts_data``, ``ts_done`` (``clk_sensor``)
     - out
     - sensor controller flop
     - 11,911
     - 7,920
   * - ``scan_in``, ``scan_out``
     - in, out
     - top chains
     - 100
     - 588

Delays are maximum input or output delays from the mean clock arrival at the partition's registers, and
every minimum is 0 unless given. ``eg_ready`` keeps half a cycle inside the assembler because it drives
the egress load enable. The ``clk_sensor`` ports take 60% of 19,852 ps at the top. The ``ts_`` ports are
wires between the sensor controller's ``clk_sensor`` flops and the macro's pins. The sensor needs 800 ps
setup and 200 ps hold at its enable and start pins, so the top must change ``ts_enable`` and ``ts_start``
no earlier than 300 ps after the ``clk_sensor`` edge at the assembler pin, in both modes. ``test_mode``
and ``scan_en`` are constant in each mode. In ``shift`` every partition port has 4,000 ps in and out
against the 10 ns clock.
