Testbench runs for three function misses
========================================

Each merge slice takes a cell per lane every 17 cycles on each plane and releases up to one cell in 4
cycles. A sequence number that neither plane delivers must leave as a hole, filled with ODU-AIS at the
frame offset that the flow's frame phase gives, and every delivered cell must leave as data. The
Harderwijk-PLC specification names three places where the RTL falls short of this (sections Egress
cells, Rebase and Window, skew and buffer sizing). Each has a run of ``harderwijk_tb`` written from the
requirement, so it fails on the current RTL and passes once the RTL is fixed.

The runs stood in a list of their own, ``BENCH_MISSES``, outside ``make bench`` and the design files, so
that the sign-off bench kept passing until the fix was merged. Since the merge at commit c6fe2b2 they are
runs of ``make bench`` and of every level's bench in sign-off, and the list is gone. Each run prints its
progress and its figures as ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Run
     - Requirement checked
     - Current RTL
     - Limit
   * - ``overhead_holes``
     - a busy run of stream 0 in which every hole holds frame overhead keeps one release in 4 cycles
     - 32 cycles behind the schedule over 159 releases (17.66 cycles for 4, schedule 16.86)
     - 4 cycles behind
   * - ``long_gaps``
     - gaps of 64, 65, 100, 200 and 240 lost numbers leave every number as a hole, cell by cell
     - 80 of 978 holes sent (the four reference gaps of 20)
     - every cell as the reference model expects
   * - ``lost_runs``
     - after a run of 61 to 63 lost numbers at D = 846 every delivered cell leaves as data
     - 264 to 549 delivered cells per flow leave as holes, the last 454 to 573 numbers after the run
     - none

The figures come from ``make bench-misses`` on commit a45f55b (seeds 21, 22 and 23), built with
Verilator, where the runs took 3.5, 2.5 and 3.4 s. The same three runs in the simulator gave the same
figures. On that commit every run of ``make bench`` still passes, in 1.8 to 6.2 s each and 45.0 s
together, against 44.3 s on commit 771512f before these runs.

Reference model without a window
--------------------------------

``long_gaps`` and ``lost_runs`` compare every egress cell with the reference model, whose rules follow
the RTL's. For them the model's ``unbounded_window`` switch is set. A slice then keeps every copy up to
32,767 numbers ahead of E, never rebases and walks from E to the head on all 16 bits, so it expects
every lost number as a hole with the AIS of its own number and every delivered cell as data. The
switch is off in every other run.

Each run starts with a reference phase that the current RTL meets, to show that the measurement and the
model agree with the RTL where the RTL is right. Its result is given with each run below.

Holes with overhead (``overhead_holes``)
----------------------------------------

A hole whose cell holds frame bytes 0 to 13 takes 17 cycles from the engine's decision to the return of
its credit, one more than four credits allow at one release in 4 cycles. In a busy run the fourth
release after such a hole therefore waits a cycle.

The run loads slice 0 with 96 flows on lane 0 and one plain flow on lane 1, at D = 846. The flows open
at 500 and deliver 501, except the even ones, which lose it on both planes. With the lanes idle, D is
then lowered to 282 and every flow delivers 502. Those heads wait behind the earlier ones and fall due
together, and every fourth head brings one hole, so the engine stays busy for several hundred cycles.
The scoreboard records each release's first word at egress (``eg_ready`` high) and its slot in the
reference model's schedule, which allows one release in 4 cycles and one more cycle where a walk
starts. The run takes the longest stretch in which the schedule releases back to back and fails when
egress needs more than 4 cycles more than the schedule. A hole with overhead can delay the word behind
it by 2 cycles, and the full stream keeps that shift, so the 4 cycles allow it.

The run is made twice. With frame phase 0 the lost cells start at frame byte 2,944 and every hole is
all-ones. With the phase of each even flow written so that its lost cell holds a frame start (at cell
byte 37 *f* mod 128), every hole holds overhead.

.. list-table::
   :header-rows: 1

   * - Holes
     - Releases
     - Egress (cycles)
     - Schedule (cycles)
     - Behind
   * - all-ones (reference)
     - 159
     - 670
     - 670
     - 0
   * - with overhead
     - 159
     - 702
     - 670
     - 32

Failure line::

    BENCH ERROR 18189: overhead holes: busy run of 159 releases took 702 cycles, 32 more than one release in 4 cycles allows

About one release in five is a hole, so the run loses about a cycle for each hole. The first version
of this run (commit 63d29e5) gave every head two holes and timed the run against a flat 4 cycles. The
same run with all-ones holes then took 17.34 cycles for 4 as well, because every walk start adds a
cycle of its own, and that cycle also hides the longer credit loop. Commit 4d6e56a replaced it with the
run above.

Gaps of 64 and more (``long_gaps``)
-----------------------------------

Under rule 6 a gap of 64 or more lost numbers rebases the flow, and the gap leaves no holes. The run has
one full-rate flow per slice at D = 564, with plane B 40 to 130 cycles behind. Each flow delivers 30
numbers before, between and after three gaps: a gap of 20 as the reference, then 64 and 200 on slice 0,
65 and 240 on slice 1, 100 across the sequence wrap (65,506 to 69) and 64 on slice 2, and 100 across
32,768 and 65 on slice 3. The frame phase of each flow is written, so the AIS bytes of each hole are
checked at that number's frame offset, and the wrap checks the phase correction of 6,400 bytes on a
hole. The slice's ``HOLES`` and ``WINDOW_DISCARDS`` must equal the model's.

The gaps of 20 leave their 20 holes each on the current RTL, as the model expects. Every longer gap
rebases (two ``REBASES`` per slice) and sends nothing, so the stream shows the number after the gap where
the model expects the first hole::

    BENCH ERROR 3948: stream 0 flow 20: released seq 1144, expected 1080 (RELEASE_HOLE)
    BENCH ERROR 3948: stream 0 flow 20 seq 1144 (RELEASE_HOLE): payload byte 0 is 0xd8, expected 0xff
    long gaps: slice 0, gaps of 20, 64 and 200: 20 holes sent, 284 expected, 2 rebases
    long gaps: slice 1, gaps of 20, 65 and 240: 20 holes sent, 325 expected, 2 rebases
    long gaps: slice 2, gaps of 20, 100 and 64: 20 holes sent, 184 expected, 2 rebases
    long gaps: slice 3, gaps of 20, 100 and 65: 20 holes sent, 185 expected, 2 rebases
    BENCH ERROR: long gaps: slice 0 counter 6 at 0x1016 read 0x00000014, expected 0x0000011c (mask 0xffffffff)

The run does not time the holes of a gap, because the specification gives no rule for them, and the
scoreboard only reports a release more than 3,000 cycles past its deadline. The largest gap is 240
on purpose. If the holes of a gap of *k* start at the head's hole phase, one in 4 cycles, the head
leaves 4 *k* − 16 cycles late, and the 11-bit deadline tells apart less than 1,024 cycles, so a fix of
that kind serves gaps up to 259. A longer gap needs its holes to start earlier.

Runs of 61 to 63 at D = 846 (``lost_runs``)
-------------------------------------------

A run of lost numbers takes window positions until E passes it, which happens only when the next
delivered cell is released, D after it arrived. At D = 846 the cells that arrive meanwhile 64 or more
numbers beyond E are discarded and later leave as holes. After a run of 61 to 63 each such gap refills
the window before E moves, so the flow keeps losing cells. The run has
one full-rate flow per slice at D = 846: 80 numbers, then runs of 61, 62, 63 and 63 lost numbers on
slices 0 to 3, then 600 more. Plane B is 40 cycles behind on slices 0 to 2, and plane A is 204 cycles
behind on slice 3. Each flow first loses a run of 10 numbers at 10, which the window covers at this
delay, as the reference. Every cell must match the model, each release must leave within 1,024 cycles
of its slot in the model's schedule, and after the drain the run counts the slice's
``WINDOW_DISCARDS`` and the delivered cells that left as holes.

The runs of 10 leave exactly their holes on the current RTL. After the long runs the flows do not
recover within the 600 numbers:

.. list-table::
   :header-rows: 1

   * - Slice
     - Run
     - Window discards (copies)
     - Delivered cells left as holes
     - Last one after the run
   * - 0
     - 61
     - 967
     - 451
     - 551
   * - 1
     - 62
     - 1,020
     - 476
     - 556
   * - 2
     - 63
     - 1,162
     - 549
     - 573
   * - 3
     - 63 (skew 204)
     - 653
     - 264
     - 454

Failure lines (the first, then the run's own summary of slice 0)::

    BENCH ERROR 5774: stream 0 flow 30 seq 144 (RELEASE_HEAD): payload byte 0 is 0xff, expected 0xd6
    BENCH ERROR 5778: stream 0 flow 30 seq 145 (RELEASE_HEAD): payload byte 0 is 0xff, expected 0x18
    lost runs: slice 0, run of 61: 967 window discards, 451 delivered cells left as holes, the last 551 numbers after the run, of 600

Window discards count copies, and a cell whose other copy was kept leaves as data, so the two columns
differ. The check is strict: a fix under which the flow recovers but still discards a few cells right
after the run fails it too, and the run's figures show how close such a fix comes.

Not checked
-----------

* No fixed RTL was available, so no run has been seen to pass in full. The reference phases pass on the
  current RTL.
* The release port inside the slice is not observed. The bench checks the egress stream only, as the
  sign-off bench may not reach inside the unit.
* ``overhead_holes`` runs on slice 0 and stream 0 alone. It takes the reference model's schedule, with
  its extra cycle at each walk start, as the meaning of one release in 4 cycles.
* Shorter runs also discard cells at each delay (from 13 numbers at D = 846, as the specification's
  table gives). They are below the same requirement but are not part of these runs.
* The runs were run once in the simulator by hand. The makefile target builds them with Verilator
  only, as it does the bench.

Results on the fixed RTL
------------------------

The RTL of branch function-rtl fixes all three misses. The release engine spends a returned credit at
once, a rebase gap of 64 to 255 numbers leaves as holes ahead of the rebasing cell, E moves at the
start of a head's hole phase, and the filter slides its window base over numbers that never arrived
while a cell of the flow waits. The reference model of the testbench follows the same rules of the
specification (Judging a copy, rules 6 and 7, and Release rule) in every run since commit 6ac2de2.
The ``unbounded_window`` switch described above is gone, so ``long_gaps`` and ``lost_runs`` now
compare every cell with the model under the specification's window, rebase and slide rules. No run
has a gap of more than 255 numbers.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Run
     - Commit a45f55b
     - Commit 4d2c85a
   * - ``overhead_holes``
     - 32 cycles behind over 159 releases (17.66 cycles for 4)
     - 0 cycles behind over 159 releases (16.86 cycles for 4)
   * - ``long_gaps``
     - 80 of 978 holes sent
     - 978 of 978 holes sent, 2 rebases per slice
   * - ``lost_runs``
     - 653 to 1,162 window discards and 264 to 549 delivered cells as holes per slice
     - 0 window discards and 0 delivered cells as holes on all four slices

Lines from ``make bench-misses`` on commit 4d2c85a::

    overhead holes: busy run of 159 releases took 670 cycles at egress, 670 in the schedule (16.86 and 16.86 cycles for 4)
    long gaps: slice 1, gaps of 20, 65 and 240: 325 holes sent, 325 expected, 2 rebases
    lost runs: slice 2, run of 63: 0 window discards, 0 delivered cells left as holes, the last -1 numbers after the run, of 600

The three runs took 3.9, 2.0 and 2.7 s in Verilator. On the same commit every run of ``make bench``
passes, in 1.7 to 6.6 s each and 44.9 s together, and ``check_model.py`` passes its 155 checks.
``review_state``, ``replays`` and the three runs above also pass in the simulator, with the same
figures. Two runs of the bench changed their expectations with the new rules. In ``review_state``
the flow that loses 64 numbers now expects them as holes ahead of the rebasing cell (``HOLES`` 127 on
slice 2, 63 before), and the flow that loses 63 now keeps the 16 cells that arrive beyond the window
while its next cell waits, where 32 window discards were expected. The two rebase cases of
``replays`` expect the 72 holes of their gap.

Each new rule of the model was turned off once in a copy of the testbench. Without the gap holes
``review_state``, ``replays`` and ``long_gaps`` fail, and without the slide ``review_state`` and
``lost_runs`` fail, for example::

    BENCH ERROR 4956: stream 0 flow 30 seq 144: release the model does not expect

Still unchecked: a gap of more than 255 numbers, which must rebase without holes, is in no run, and
``long_gaps`` still leaves the holes of a gap untimed. A replay case checks the releases it lists in
order and flags any release of a flow it does not list, but not extra releases after the last
listed one of a listed flow. The scoreboard's comparison with the model covers those.

Timing of the fixed RTL
-----------------------

With the three fixes the merge slice missed setup at global route by 132.8 ps (commit ffaf35b, after
main's frozen partition bands were merged). Every failing end was in the duplicate filter, and the RTL of
main meets the same stage with 7.2 ps to spare. The worst path ran about 35 cells from ``w_slide`` to
``w_word_a``. The selects of the decision just taken (``w_state``, ``w_slide``, ``d_follows``) came ahead
of the 64-bit window and slide tests and fanned out to every bit of the forwarded compare fields, and the
decision then drove the select of the next word. In the word stage the flow match of the state write
forwarding came ahead of a subtractor that synthesis shared among the candidate E values, and the slid
base was subtracted from ``d_seq`` a second time.

The decision stage now works on an arrival map, the window positions that read as arrived against the
window base (word A XOR word B XOR the base's not-arrived pattern). Each way in which the previous decision
of the same flow can have changed the words or the base has its own map from registers: the stored map,
the stored map with the toggled position, the position of a copy that opened or rebased the flow, and the
map after an advance or a slide, which is registered with the decision. The window, slide and own tests
run on every map, and the forwarding selects among their results. The word stage registers the range
tests of each candidate E with the flow matches, and takes the slid base from its own register. No cycle
was added, so the pipeline in Arrival bitmaps and both latency budgets of the specification still hold.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Merge slice, slow corner
     - Commit ffaf35b
     - Commit 45da9a2
     - Commit e12a40a
   * - Global route, setup WNS
     - −132.8 ps (932 ends)
     - −52.7 ps
     - +9.1 ps
   * - Global route, setup TNS
     - −45,385 ps
     - −452 ps
     - 0
   * - Worst ends
     - ``u_filter.w_word_a``
     - ``rel_data`` outputs
     - filter +12.0 ps (``d_range_other``)
   * - Cells after synthesis
     - 68,795
     - 69,991
     - 70,549
   * - Utilization of the frozen outline
     - 63.1%
     - 63.6%
     - 63.6%

The figures come from ``make groute-merge_slice`` on each commit, and the worst ends from a timing report
of its database. On commit 45da9a2 the filter met the period with 7.4 ps to spare, and the release
outputs, whose logic did not change, missed it after the hold repair and legalization of that placement.
They pass on commit e12a40a. The final layout of commit e12a40a (``make final-merge_slice``) meets both
corners with a clean DRC report, and the filter's worst end there has 23.0 ps to spare::

    merge_slice outline 451.602 x 95.040 um, 63.6% utilization (band of 97.74 um at 62%)
    corner ff: setup 120.0 ps (TNS 0.0), hold 8.3 ps
    corner ss: setup 3.9 ps (TNS 0.0), hold 24.6 ps

The slow corner's worst end is the register bus input ``u_registers.request_data[1]``, 0.1 ps short of
the timing ECO's 4 ps aim, and the final stage's own session, which times both corners together, reads
1.9 ps.

On commit e12a40a the bench (11 runs) and ``make bench-misses`` (3 runs) pass. A simulation check in the
filter compares the selected map with the pending words against the base at every decision. The bench
never has a copy directly behind a sliding copy of its own flow, so the filter was also compared by hand,
outside the repository, with the filter of commit ffaf35b. Both took the same random copies, advances,
flow state writes and closes on three flows, and their outputs were equal in every one of 1.3 million
cycles over five seeds, with about 2,500 decisions right after a slide and 14,800 right after an advance.
With the slide test of the opened map forced off, the comparison failed after 4,361 cycles. A SAT check
in Yosys proved the identities behind the advance, slide and opened maps for all words and numbers.

Still unchecked: no equivalence check was run between the two filters, because their registers differ.

Since then the bench has a run part, ``window_pairs`` (the last part of ``limits``), that puts copies 1 to
3 cycles behind a copy of their flow that slid the window or followed an advance of E, one pair of each
of eight kinds at each gap, and checks every egress cell against the reference model. Its reference model
applies a walking head's advance 3 cycles before the commit, as probes of the RTL from the bench showed.
The slice with these changes is run 47: ``make signoff`` on a clean checkout of commit 47b72ac gave the
merge slice SIGNOFF PASS, with setup +5.15 ps at SS and hold +6.80 ps at FF (``runs/signoff-run-47.rst``).
Four of its mutant survivors in that run sit in the filter's new logic (``compare_slid``,
``compare_forward``, ``own_plane_b`` and ``d_rebase_forward``), within the mutant bars.
