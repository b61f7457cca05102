===============================
Harderwijk-PLC design review
===============================

The plan was reviewed before design work began, and the change of the release rules was reviewed again.
Each row gives the failing case that was shown, its severity, the fix now in the specification (or why
there is none) and what covers it. Testbench runs are named test=NAME, a replayed case by its name, and
other checks by their flow or sign-off step. Cycle figures use 0.709 ns and D from 282 to 846 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Plane B runs 40 to 100 cycles behind A and A corrupts one cell of a full-rate flow. A blocked head
       that goes back to the queue waits a second delay, and the whole flow stays 2D late.
     - high
     - No requeue. The late copy waits in the late store and leaves just ahead of its successor.
     - test=review_merge
   * - R2
     - A copy's stale write-back overwrites the release engine's hole toggle in the same bitmap word, and
       the flow stalls at *h* + 64.
     - high
     - One read-modify-write pipeline for copies and hole toggles, with whole-word forwarding by plane
       and flow.
     - test=review_window, test=replays (murphi_pipeline_forwarding), and the filter's assertion on
       single-bit word changes in every run
   * - R3
     - Without flow state the filter cannot tell *s* from *s* + 64, so a corrupted header toggles another
       cell's position.
     - high
     - E and an open bit per flow in flops beside the filter. Copies outside the window or of another
       slice are discarded before any toggle. The undetectable header errors are listed.
     - test=review_window
   * - R4
     - A core reset alone in mid-traffic leaves E at 0, and a flow at a high sequence number stays silent
       until its number wraps.
     - high
     - Flows reset closed. The first good copy of a closed flow sets E and rewrites its words.
     - test=review_reset, test=resets
   * - R5
     - A core reset while the fabric holds few credits and a cell is half sent loses those credits, and
       the lane stops or slows.
     - high
     - ``pa_link`` and ``pb_link`` low until the bitmap clear ends. The fabric zeroes its credits, and the
       lane grants three afresh.
     - test=review_reset, test=resets
   * - R6
     - With aligned lanes and two staging buffers the last credit leaves too late for the fabric to keep
       the lane rate.
     - medium
     - Three staging buffers and three credits. The interface states a 4-cycle fabric turnaround.
     - test=review_reset, test=latency
   * - R7
     - At D = 846 with a large skew, one loss on every lane of the faster plane fills the cell buffer, and
       credits stop.
     - medium
     - Plane skew limited to 12 cells, so at most ``LANES`` × 62 slots wait, 247 of 256 at ``LANES`` = 4.
     - test=review_reset
   * - R8
     - After a flow's sequence number wraps, every fill has its FAS 6,400 bytes off and its MFAS 36 off.
     - high
     - The assembler adds 6,400 bytes and 548 frames to the frame-phase entry on a wrap. Register writes
       are ordered against that update.
     - test=review_state
   * - R9
     - One IR limit per level held the assembler's core rails to 0.4%, which its macros cannot meet.
     - medium
     - 1.4% per partition and 1.6% at the top on every net. A project script holds the sensor rail to
       0.4% inside the assembler.
     - signoff ir at each level, sensor-rail script on the assembler
   * - R10
     - A kept copy written as 1,024 bits in one cycle needs more wires across the macro row than M6 has.
     - high
     - Writes and reads run as waves on 256-bit buses.
     - slice global route without overflow
   * - R11
     - Release reads blocked by whole-buffer writes leave the slice at 85% of its rate.
     - high
     - Waves for both, so a write and a read only need distinct start cycles.
     - test=workload
   * - R12
     - The cell after a hole reached the egress port 16 cycles after its deadline, against 12.
     - medium
     - Flow state prefetched, holes sent in the 16 cycles before the next cell's deadline, flow sent to
       the assembler ahead of the words.
     - test=latency
   * - R13
     - An arrival bit with no descriptor held its successors for ever.
     - high
     - The engine never waits on an arrival bit, and a dropped descriptor frees its slot. A stray bit
       sends the flow's cells below it to the late store and holds E until the next head's hole phase.
       The flow recovers by itself within about 2 D, with a few cells lost as holes.
     - test=review_state, test=replays (murphi_late_overflow), where late overflows leave arrival bits
       without a descriptor
   * - R14
     - The lateness that contention adds was unbounded in the documents.
     - low
     - The specification bounds it, and a change of D applies to new arrivals only.
     - test=latency, and the scoreboard's schedule check in every run
   * - R15
     - A counter clear between an update's read and write lost the clear or the event, and partition
       registers had no read path.
     - low
     - Clears are commands in the update pipeline. The configuration bus returns read data with a valid.
     - test=review_state, test=registers
   * - R16
     - A hole is found only when the next cell is due, and a lost last cell never leaves.
     - low
     - None needed. The specification states when a hole leaves.
     - test=review_merge
   * - S1
     - A flow that loses 64 or more cells in a row on both planes finds every later copy outside its
       window and never recovers.
     - high
     - Rebase. A copy 64 to 32,767 ahead of an empty window restarts the flow at its number and is
       counted. A gap of up to 255 numbers leaves as holes ahead of the cell (since the fix merged at
       c6fe2b2), a longer one without holes. The frame phase follows from the wrap rule.
     - test=review_state, test=limits, test=replays (murphi_rebase_waits, murphi_rebase_other_plane)
   * - S2
     - A hole toggle on a number whose copy had arrived marks *n* + 64 as arrived, so every 64th cell is
       lost.
     - high
     - The hole toggle is conditional and flips only a number that still reads as not arrived.
     - The message model (``make model``), test=review_state, test=replays (murphi_late_overflow)
   * - S3
     - The parked-head timer turned a good buffered cell into AIS when its wait ran past the skew limit.
     - high
     - No timer. Late copies wait in the late store, and the engine only decides at a head's deadline.
     - test=review_merge, test=replays (murphi_late_store)
   * - S4
     - One bad copy on the faster plane made the following cells of the flow up to 187 cycles late.
     - medium
     - Late store. The late cell leaves just ahead of its successor's deadline, so the successors keep
       their deadlines.
     - test=review_merge
   * - S5
     - After a close and reopen, old payloads left under new sequence numbers.
     - high
     - The close drains. Copies, late entries, popped descriptors and a held head of a closing flow are
       dropped, and the close completes only when the queue has passed every older descriptor and the
       engine holds none of the flow.
     - test=review_state, test=replays (murphi_close_reopen, murphi_close_held_head)
   * - A1
     - The release rules changed after the review. The retry store, parked heads and the timer give
       way to a late store, conditional hole toggles, rebase and a draining close.
     - change
     - Run against the cases S1 to S5 in the bench and model-checked. The late store holds ``LANES`` × 12 entries, because
       ``LANES`` × 50 missed timing. Sustained loss on the faster plane can fill it (at D = 846, one lost
       cell in four on both lanes of a slice). A full store discards the copy, counts it and leaves a
       hole although the other plane delivered the cell. This is a stated limit.
     - ``make model``, test=review_state, test=replays (murphi_late_overflow, 151 overflows)
   * - A2
     - A hole's release credit came back 18 cycles after the release, so runs of holes left 4 in 18
       cycles and the cells behind them missed the lateness bound by a cycle.
     - medium
     - The credit returns with the last word's load, and an all-ones hole takes a constant CRC. Data
       loops in 15 cycles, all-ones holes in 14, holes with overhead in 17, which stays a stated limit.
     - test=review_state, test=replays
   * - A3
     - After a register reset alone, a request in the next two ``clk_reg`` cycles took the answer of the
       abandoned request.
     - medium
     - The core sends an idle flag, whose synchronizer resets to busy.
     - test=stalls
   * - A4
     - Two flows of a slice rebase on gaps of 255 and 64 at once, or ``eg_ready`` stays low for 1,200
       cycles. A head taken 1,024 or more cycles after its deadline read as early on the 11-bit test and
       waited until 2,048 cycles after it, with the stream silent meanwhile.
     - high
     - A head that has read as due stays due, queue age marks make an entry pushed more than 896 cycles
       ago due, and a copy whose deadline passed while it waited for a grant gets its decision cycle
       plus 8. Lateness above 1,024 cycles is now stated for several walks and long stalls.
     - test=latency (lateness after long walks), test=stalls (egress stall recovery)
   * - A5
     - A flow's head waits up to 1,004 cycles behind another flow's hole walk, so its E stands still and
       its new copies beyond E + 63 were discarded, and delivered cells left as holes.
     - high
     - A slide may pass arrived numbers, whose cells stay queued, while a number from the new window
       base on has arrived. A commit never moves the window base back, and late entries are dropped by a
       16-bit compare.
     - test=review_window (walk beside a full-rate flow, and runs of 12 to 62 lost numbers behind a walk)
   * - A6
     - Plane B leads, a gap of 64 is lost on both planes and its last number on plane B only. The rebase on
       plane B's next copy set E past that number, so plane A's copy of it was discarded.
     - medium
     - A rebase sets E and the window base 12 numbers below the rebasing copy, and the rebasing cell walks
       those numbers too, taking the slower plane's late copies as data.
     - test=review_merge (rebase with a late copy)
   * - A7
     - Cut-short copies back to back on every lane. A lane's second loss event replaced its first before
       the merge took it, so LOSSES + LOSS_OVERFLOW fell short of BAD_CRC.
     - low
     - A bad copy's buffer and credit are held until the loss merge takes its event, and each lane queues
       up to three events.
     - test=fills (cut-short copies count)
   * - A8
     - The slide over waiting cells lets a flow hold more than 64 numbers, so after two long walks in a
       row at ``LANES`` = 2, or one at ``LANES`` = 4, the cell buffer can run out of slots.
     - medium
     - None in the design. The filter grants no copy with fewer than six slots free, so the lanes are held
       back through their credits until releases free slots. This is a stated limit.
     - not covered by a test
   * - A9
     - Two lanes' flows rebase in one outage and the slower plane delivers the last 12 numbers of each. The
       24 late copies need the whole late store, which took a copy only while two entries were free.
     - low
     - The store counts the copy inserted in the same cycle and takes a copy while an entry is free, so
       it holds all 24.
     - test=review_merge (full late store, by a burst lost on plane A and by a rebase on plane B)
   * - A10
     - The rebase to 12 numbers below and the slide over waiting cells were outside both Murphi models.
     - low
     - Both models follow the present rules, and the slide's need for an arrival from the new base on has
       a design switch whose variant gives its counterexample.
     - ``make model``, ``make model-variants``
   * - A11
     - A flow pauses longer than D, the faster plane loses the first number after the pause, a later
       number arrives, and the slower plane's copy of the first number has sequence bit 6 in error. The
       slide over a lost number passes the window base and keeps the copy 64 numbers ahead, so its payload
       leaves under the wrong number and later copies can fall outside the window.
     - medium
     - None in the design, since the header has no check. A flow whose heads wait needs a slide on any
       arrival from the new base on, whatever run it has lost, and a slower-plane copy with bit 6 in error
       meets that test in steady traffic too. The specification gives the outcome among the header errors
       that stay undetectable.
     - test=review_window (a plane B copy with bit 6 in error, checked as the header error table gives it)
   * - A12
     - Two flows of a slice rebase on gaps of 200 to 255 back to back, so a full-rate flow of the slice
       waits about 2,000 cycles, and it loses a run of 63 to about 100 numbers meanwhile. Its window base
       had slid to 63 below its newest cell, so the copy after the run lay 127 or more past it, beyond the
       slide, and a rebase needed an empty window. The delivered copies were discarded until the waiting
       cells had left, and 29 to 47 of them left as holes.
     - high
     - The slide reaches 127 past the base with an arrival from 64 below the copy on, so a run of 63 slides.
       A longer run rebases the window base over the waiting cells (see A13), and the engine walks from
       the newest waiting cell, reading the 7-bit descriptor sequence as 0 to 127 ahead of E.
     - test=review_window (lost run behind two walks, runs of 63 and 80), test=review_merge (rebase
       forwarded to the next copy), test=replays (murphi_rebase_waits, murphi_rebase_other_plane), the
       message model's switch REBASE_OVER_WAITING_CELLS (``make model-variants``)
   * - A13
     - A flow whose cells wait behind an egress stall or behind walks in a row loses a run of 128 or more
       numbers on both planes. The copy after the run lies 192 or more past the window base, beyond what
       the 7-bit descriptor sequence lets the engine place after E, so it and every later copy were
       discarded until the waiting cells had left, and 12 to 45 delivered numbers left as holes.
     - high
     - Every copy 64 or more past the base that no slide takes rebases, also while cells wait. The filter
       moves only its base and queues a jump (slot 255, which no cell gets) with the copy's whole number
       ahead of its descriptor, and the engine moves E at the jump, once the earlier cells have left.
       A sequence bit error from bit 7 up on a copy of a flow whose cells wait now rebases the flow too,
       and costs about 2\ :sup:`k` − 12 delivered numbers (header error table).
     - test=stalls (run lost in an egress stall; runs lost in a long stall), test=review_window (run lost behind a row of walks; sequence errors while cells wait), the message model's switch JUMP_MOVES_E (``make model-variants``)
