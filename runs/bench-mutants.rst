Testbench answers to the mutant survivors
=========================================

The sign-off mutant check left twelve survivors without a killing test: five at the top, five at the
assembler and two at the merge slice (the last from a run on another machine). The testbench
``harderwijk_tb`` is shared by all three levels, so one set of runs answers all of them. Four survivors
now have a check that fails on them, five are equivalent under the slices' own timing, the release
engine's interlock or the plane bitmaps' symmetry, and three stay open. This record was made on commit 0dda6b8.

How each check was shown to fail
--------------------------------

Each mutant was applied by hand to a scratch copy of the RTL outside the repository, behind a plusarg of
its own and only at the instance that the mutant check named (for example ``u_slice3.u_late``). Where the
mutant check named a single bit or a single register, only that one was changed: the late store's
``!lower_free`` at entry 2 (found in the mutated netlist of the top's run, where the select of mutant 94
sits after the free test of entries 0 and 1), and the enables of ``counter_stream`` and ``advance_flow``
alone. The RTL's own assertions were switched off in the copy, as the mutant check simulates without
them, so that every failure below comes from the testbench. The testbench was built against the copy
with an ``RTL_SOURCES`` override, and all eleven runs were run for each of the twelve mutants (132 runs).
Each log shows its mutant switched on at the named instance, once. The four killing runs were repeated
on a build of the committed testbench, with the same failures, and the clean runs below were built
against the committed RTL.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Level
     - Mutant
     - Answer
     - Test or reason
   * - top
     - ``assembler_registers.sv:121``, ``overflow_clear[1]`` stuck at 0
     - killed
     - ``resets``, last phase: a burst of short cells on both planes of slice 1 overflows stream 1's loss
       queue (``LOSS_OVERFLOW`` reads 5), a write must clear it to 0
   * - top
     - ``late_store.sv:63``, ``!lower_free`` stuck at 1 (entry 2, slice 3)
     - killed
     - ``review_merge``, last phase: a late copy that finds the store empty is dropped by a close, then a
       second late copy must be kept and released
   * - top
     - ``duplicate_filter.sv:515``, slice compare stuck at 1 (slice 2)
     - killed
     - ``review_window``, round 0: header errors in flow bits 56 and 57 on slices 0 to 2, checked by
       the slice counters
   * - top
     - ``late_store.sv:64``, ``entry_dropped[18]`` stuck at 0 (slice 0)
     - open
     - see below
   * - top
     - ``release_engine.sv:410``, ``action_cell`` inverted as the enable of ``advance_flow`` (slice 1)
     - equivalent
     - see below
   * - assembler
     - ``flow_counters.sv:54``, bit 61 of ``command_value`` stuck at 0
     - open
     - see below
   * - assembler
     - ``egress_stream.sv:503``, ``word_index == 2'd0`` inverted (stream 1)
     - equivalent
     - see below
   * - assembler
     - ``egress_stream.sv:525``, ``rel_word_valid && port_word_index == 2'd0`` stuck at 1 (stream 0)
     - equivalent
     - see below
   * - assembler
     - ``assembler_registers.sv:111``, ``request`` inverted as the enable of ``counter_stream``
     - killed
     - ``stalls``, after the losses clear: stream 1's ``LOSSES`` of flow 200 is read straight after the
       cleared entry of stream 0
   * - assembler
     - ``egress_stream.sv:222``, bit 1 of ``cells_awaiting_words - 1'b1`` stuck at 0 (stream 0)
     - equivalent
     - see below
   * - merge_slice
     - ``duplicate_filter``, ``own_plane_b`` stuck at 1
     - equivalent
     - see below
   * - merge_slice
     - ``slot_allocator``, ``found_valid`` stuck at 1
     - open
     - see below

The counter-stream mutant sends a counter command to the stream of the access before it, with the right
flow. The existing reads always followed an access of the same stream, or read entries whose counts
were equal, so the shift never showed. Only slice 3 met header errors in the slice bits, because each slice's errors
cover 16 header bits and slice 3 has bits 48 to 63. The late-store mutant writes one insert into entries 0 and 2 when both are free. A
take clears both, so nothing shows until the pair is dropped: the two frees then count the entry twice,
the store's count wraps, and every later late copy is discarded as an overflow.

Mutated and clean runs
----------------------

The failing lines of the mutated runs, one per mutant::

    mutant_overflow_clear resets: BENCH ERROR: LOSS_OVERFLOW of stream 1 after a write at 0x8c02
        read 0x00000005, expected 0x00000000 (mask 0xffffffff)
    mutant_lower_free review_merge: BENCH ERROR 21750: stream 3 flow 71 seq 304 (RELEASE_LATE):
        payload byte 0 is 0xff, expected 0x77
    mutant_slice_ok review_window: BENCH ERROR: review window: slice 2 counter 1 at 0x3011
        read 0x00000157, expected 0x00000155 (mask 0xffffffff)
    mutant_request stalls: BENCH ERROR: stalls: LOSSES of stream 1 read after the cleared entry of
        stream 0 at 0x89c8 read 0x00000000, expected 0x0000001c (mask 0xffffffff)

Each of these four mutants failed only the run named, and the other eight passed all eleven runs, as in
the mutant check. The same runs pass on the real RTL::

    34267: LOSS_OVERFLOW of stream 1 is 5 after the burst
    21910: late copy after the close drained after 802 cycles, 1578 cells at egress
    bench: all runs took 49.496386664 s

Run times from ``make bench`` on one core, before (commit cf85ce9) and after the new phases:

=============  ==========================  =========================
Run            Before (s)                  After (s)
=============  ==========================  =========================
workload       2.5                         3.2
latency        1.9                         1.8
review_merge   4.1                         4.0
review_window  3.7                         4.8
review_reset   4.7                         5.2
review_state   1.7                         2.1
resets         6.2                         8.2
registers      7.4                         7.3
replays        5.5 (failed, see below)     4.9
stalls         4.7                         4.7
fills          3.3                         3.1
all runs       45.8                        49.5
=============  ==========================  =========================

Both columns were built against the RTL of commit 8407aa6, exported outside the repository, because
the working tree held another engineer's uncommitted change to ``config_router.sv``. Every run stays
far below the limit of 30 s, but all runs together were already above the 40 s that the sign-off
command asks for before these phases.

The ``replays`` run is not stable against register latency. In ``murphi_close_reopen`` the case writes
CLOSE at its cycle 300 and expects the copy of 200 at cycle 400 to reopen the flow, and the testbench
applies the close to its model when the register write completes. Where the run's first drain ends at
cycle 1,303 instead of 1,275 (two register clocks later), the run fails with "released seq 200, expected
201". The likely cause is that the model's close then comes after the copy of 200, which was not
checked. That happened with the testbench of cf85ce9 built
here against the RTL of 8407aa6 (the "before" column), and with the new testbench against the RTL of
73a976f, which adds a stage to every channel of the register bus, both from ``make bench`` and in the
sign-off command's bench check. The new testbench passes it against the RTL of 8407aa6. Why two builds
of the same RTL differ by two register clocks was not found, and the run stays open.

Equivalent mutants
------------------

The assembler's three ``egress_stream`` mutants depend on the spacing of the slices' releases, which the
assembler cannot see but which holds at every level, because the assembler's release inputs come only
from the slices. An engine releases at most one cell or hole in 4 cycles, and the four words of a data
cell reach the assembler on consecutive cycles, two to five cycles after its ``rel_cell_valid``.

* ``word_entry`` (line 503) is used only at word 3 of a cell. The mutant loads it at words 1 to 3 instead
  of word 0, from ``last_data_entry``, so word 3 uses the value loaded at word 2. The next release reaches
  the port with word 2 at the earliest and is registered a cycle later, so ``last_data_entry`` moves in
  word 3's cycle at the earliest, and the value loaded at word 2 is still the cell's own entry.
* ``port_entry`` (line 525) is used at port words 1 to 3. The mutant loads it in every cycle from
  ``last_data_next``, which moves only with a registered data release. The next release is at the port
  with word 2 at the earliest and registered with word 3, and word 3 uses the value loaded in the cycle
  before.
* ``cells_awaiting_words`` (line 222) differs only when it falls from 3 or from 0. A data release raises
  it and its word 3 lowers it five cycles later, so with releases 4 cycles apart it never exceeds 2, and
  word 3 never arrives without its release.

``advance_flow`` in the release engine is loaded from ``head_flow``, which changes only when the next
head is transferred. A transfer waits while ``advance_pending`` is set, and a head acts at the earliest
two cycles after its transfer, so the mutant loads the released head's flow in the cycles before and
after the release and the E update always names the right flow.

``own_plane_b`` stuck at 1 makes a plane-A copy toggle plane B's word instead of plane A's. A number
reads as arrived from A XOR B, which one toggle changes alike on either plane. Opening and rebasing write
both words, hole toggles flip plane A's as before, forwarding carries each plane's whole word, and no
register reads a plane's word alone.

Open
----

* ``entry_dropped[18]`` stuck at 0 in the late store's free search hides every entry above 18 while
  entry 18 is dropped and its slot not yet freed, which lasts one cycle unless lower entries wait to be
  freed too. An insert is lost only if it lands in that cycle while entries 0 to 17 are all in use. The
  testbench cannot place an insert on one core cycle against a close written from the register clock,
  and no phase was built that sweeps the timing.
* Bit 61 of ``command_value`` is bit 29 of a ``LOSSES`` counter. It needs 2\ :sup:`29` loss events on one
  entry, over 10\ :sup:`9` cycles at the pipeline's one operation in two cycles, against about 35,000
  cycles in the longest run. Counters only count up from the clear after reset, so no shorter test
  reaches it.
* ``found_valid`` stuck at 1 refills the prefetch queue from an empty free map. That happens only when
  three kept copies are granted in consecutive cycles while exactly six slots are free (the reserve), so
  that the third take finds no free slot outside the queue. The stalls run fills slice 0 with two lanes
  per plane, which brings at most two new numbers per cell time. A phase that added a third flow on
  plane B of lane 0 alone was tried and withdrawn: it did not run slice 0 out of slots within its hold,
  its heads passed 1,024 cycles late, and it failed on the real RTL as well.

Scan data in the gate-level runs
--------------------------------

The testbench drives all 16 bits of ``scan_in`` with new random bits in every cycle and asserts that
``scan_en`` stays 0 in functional operation. Every chain runs through the partitions in series (slice 3,
slice 2, the assembler, slice 1, slice 0, then the top's own flops before ``scan_out``), as the top's
RTL and the final netlists of all three levels show: each level has 16 chains on a 16-bit port, and the
top's chains of 7,742 to 8,239 flops are made of four slices of 1,531, the assembler's 1,564 and the
top's segment. With ``scan_en`` low a bit on ``scan_in`` reaches only the scan input of the first flop
of each chain. Later segments see the last flop of the segment before them.

In each gate-level run only one level is a netlist, and its neighbours are RTL, whose ``scan_out`` is
tied to 0. The sign-off command builds the run from the level's netlist in place of that module and the
RTL for the rest, as the build files of the assembler's and the top's runs show. At the assembler's
level the assembler's ``scan_in`` is therefore slice 2's RTL output, a constant 0, and at the top's
level the top's segment takes slice 0's RTL output, also 0. At the merge slice's level all four slices
are netlists and slice 3 takes ``scan_in``. That run was made on another machine, so this is inferred
from the other two. No drive of ``scan_in`` from the testbench can reach the other levels' chains, with
``scan_en`` low or in a shift, and the testbench does not reach inside the design. The testbench's drive is therefore unchanged. Random data
would reach every chain if the partitions' RTL passed ``scan_in`` to ``scan_out`` instead of tying it to
0, which is an RTL change and stays open for the RTL's owner.

What was not run
----------------

The sign-off mutant check was not rerun, so the verdicts above come from the hand-mutated runs, not
from the command's own draw. The gate-level runs were not rerun. The sign-off command's bench check ran
once on the working tree after commit 73a976f and passed 14 of its 15 items, failing ``replays`` as
described above::

    FAIL  bench        14 of 15 items passed, 236 s
            fail run/test=replays,seed=9: BENCH FAIL, after: BENCH ERROR 11096: stream 0 flow 9:
            released seq 200, expected 201 (RELEASE_HEAD)

Register latency in the replays
-------------------------------

Commit 73a976f puts a register stage in every channel of the register bus, so a write now reaches slice 0
some cycles later and its acknowledge comes back later still. The interface gives no cycle count for
these stages. The ``replays`` run issued a case's CLOSE 20 cycles before its cycle and applied it to the
model only when the write was acknowledged, which is now about 130 ``clk_core`` cycles after the case's
cycle. In ``murphi_close_held_head`` the copy of 104 at cycle 400 and in ``murphi_close_reopen`` the copy
of 200 at cycle 400 therefore reached the model before its close, while the slice had already taken it.
This is the failure described above for ``murphi_close_reopen``, and it now shows in both cases. The run
on the RTL at commit c463787, with the testbench before the fix::

    BENCH ERROR 11096: stream 0 flow 9: released seq 200, expected 201 (RELEASE_HEAD)
    BENCH ERROR 13166: stream 0 flow 9 seq 104: release the model does not expect
    BENCH ERROR 15671: murphi_close_held_head.txt: slice 0 flow 9 still expects 1 releases from seq 104 (RELEASE_HEAD)

The testbench now issues every register event of a case after cycle 0 on the case's own cycle. A close
is applied to the model when the write is issued, and every copy after the event is held back until the
write has been acknowledged. The rest of the case is then delayed by the cycles from the event's cycle to
the acknowledge, so the spacing between the event and the later copies is at least what the case gives.
DELAY events keep their window, in which arrivals may take either deadline. The DELAY events at cycle 0
already completed before the case's first copy. The close semantics of the model are unchanged, and no
case was edited. The run after the fix::

    10534: replay murphi_close_reopen.txt: close 9 acknowledged 132 cycles after its cycle
    12759: replay murphi_close_held_head.txt: close 9 acknowledged 132 cycles after its cycle
    harderwijk_tb: 29534 cycles, 492 egress cells (191 holes), 98 register accesses, 0 errors

The run's first drain ends at cycle 1,303, as in the failing runs. To vary the latency in
``clk_core`` cycles, the replays were also run with ``+period_ns=0.65`` and ``0.8``, where the close was
acknowledged after 143 and 119 cycles, and both passed. All eleven runs of ``make bench`` passed after
the fix, in 53.6 s together. The longest were ``resets`` (9.3 s) and ``registers`` (7.7 s), and
``replays`` took 5.8 s, all below the limit of 30 s.

The fixed run was seen to fail on two bad inputs. Against a scratch copy of the RTL outside the
repository in which slice registers never raise ``close_valid``, both close cases failed (14 errors, among
them "release 0 of flow 9 is seq 100, expected seq 104 from a"). With a scratch copy of
``murphi_close_held_head`` that expects 100 instead of 104, the run failed with "release 0 of flow 9 is
seq 104, expected seq 100 from a".

======================  =====================  ====================
Input                   Before the fix         After the fix
======================  =====================  ====================
RTL of c463787          failed, 7 errors       passed
RTL without CLOSE       not run                failed, 14 errors
Case expecting 100      not run                failed, 1 error
======================  =====================  ====================

Still open: a case whose held head reaches its deadline while a close write is on its way would see the
slice release it although the model has dropped it. No current case does this. In both close cases the
held head's deadline lies about 270 cycles after the close's cycle at the reset value of D (564), against
an acknowledge after 132, and such a case would fail the run rather than pass it. The sign-off command's bench check was not rerun.

Survivors of the later mutant runs
----------------------------------

The sign-off mutant check's latest runs of the three levels left eight survivors. Some of those runs
used the bench from before 0dda6b8, so each survivor was first tried against the bench of 771512f.
Each mutant was applied by hand to a scratch copy of the RTL outside the repository, behind a plusarg
of its own and only at the instance that the check named. The merge slice's mutants were applied at
``u_slice0``, the instance that the level's bench configuration names. The copy was built with
``SYNTHESIS`` defined, so the RTL's own assertions were off, as in the mutant check. All eleven runs
passed with each of the eight mutants on (88 runs), so every one of them still survived the bench.

.. list-table::
   :header-rows: 1
   :widths: 12 32 12 44

   * - Level
     - Mutant
     - Answer
     - Test or reason
   * - merge_slice
     - ``slot_allocator.sv:80``, ``found_valid`` stuck at 1
     - killed
     - ``stalls``, slot reserve rounds (see below)
   * - merge_slice
     - ``duplicate_filter.sv:91``, ``own_plane_b`` stuck at 1
     - equivalent
     - only the XOR of the two words is ever used (see below)
   * - assembler
     - ``egress_stream.sv:503``, ``word_index == 2'd0`` inverted (stream 1)
     - equivalent
     - release spacing, as in Equivalent mutants above
   * - assembler
     - ``egress_stream.sv:525``, ``rel_word_valid && port_word_index == 2'd0`` stuck at 1 (stream 0)
     - equivalent
     - release spacing, as in Equivalent mutants above
   * - assembler
     - ``egress_stream.sv:222``, bit 1 of ``cells_awaiting_words - 1'b1`` stuck at 0 (stream 0)
     - equivalent
     - release spacing, as in Equivalent mutants above
   * - assembler
     - ``flow_counters.sv:54``, bit 61 of ``command_value`` stuck at 0
     - open
     - needs 2\ :sup:`29` loss events on one entry, as in Open above
   * - top
     - ``late_store.sv:64``, ``entry_dropped[18]`` stuck at 0 (slice 0)
     - open
     - a one-cycle race against a close (see below)
   * - top
     - ``release_engine.sv:410``, ``action_cell`` inverted as the enable of ``advance_flow`` (slice 1)
     - equivalent
     - ``head_flow`` cannot change around an action (see below)

Slot reserve
~~~~~~~~~~~~

The filter grants a copy only while at least six slots are free, and up to three kept copies can be in
its pipeline. When three kept copies are granted in consecutive cycles at exactly six free slots, the
allocator ends at three free slots, all of them in its prefetch queue, and the free map is empty. The
mutant then refills the queue from the empty map with slot 0, which still holds a waiting cell.

The ``stalls`` run now has four slot reserve rounds after its first held-stream phase. Stream 0 is held
in each round, and slice 0 is filled with 200, 201, 202 and again 200 cells on eight flows, four on each
lane, which keeps every flow inside its 64-number window. Then lane 0 carries two flows in turn with its
plane B one cell time late, and plane A loses every second cell, while lane 1 sends a cell on plane A
alone every second cell time. Every second cell time, plane A of both lanes and plane B of lane 0 bring
three new numbers in the same cycle. The free count therefore falls by three per burst, and one round
in three reaches a burst at exactly six free slots. Each round ends when the lanes stall, then the stream
is released and drained, and the scoreboard checks every payload. The free count seen in the three
rounds on the real RTL, read from a trace in the scratch copy:

=====  ===================  ========================
Round  Cells before bursts  Free slots at each burst
=====  ===================  ========================
0      200                  11, 8, 5
1      201                  10, 7, 4
2      202                  9, 6, 3 (free map empty)
=====  ===================  ========================

The mutated run fails in round 2::

    17761: stalls: slot reserve round 2, 202 cells before the bursts
    BENCH ERROR 20498: stream 0 flow 235 seq 15219 (RELEASE_HEAD): payload byte 0 is 0xc0, expected 0x21
    BENCH ERROR 22562: stream 0 flow 244 seq 48897 (RELEASE_HEAD): payload byte 0 is 0xa7, expected 0xc0
    harderwijk_tb: 48943 cycles, 2765 egress cells (16 holes), 79 register accesses, 2 errors
    BENCH FAIL

The same run passes on the real RTL::

    23086: slot reserve round 2 drained after 2737 cycles, 1189 cells at egress
    harderwijk_tb: 48943 cycles, 2765 egress cells (16 holes), 79 register accesses, 0 errors
    BENCH PASS

The rounds depend on the arbiter granting three simultaneous requests in consecutive cycles and on
the stream holding every release once its credits are spent. If a change of the RTL moves the free
count off this pattern, no round reaches six free slots and the phase still passes. After such a
change you should repeat the trace of the free count.

Equivalent and open survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``own_plane_b`` stuck at 1 makes a kept plane-A copy toggle its bit in plane B's word. Both bitmaps are
read in the same cycle at the same address, each word has its own forwarding from the decision register
under the same conditions, and the only use of the words is ``word_a ^ word_b``. A toggle in either
word gives the same XOR, the decision register holds the next grant for one cycle whichever word it
writes, and opening, rebasing and the clear after reset write both words. No register reads a bitmap.
No phase that lets one plane's copy race a close, a rebase or the other plane's copy can tell the two
words apart, because each of those paths also sees only the XOR.

``advance_flow`` is read only while ``advance_pending`` is set. The mutant loads it from ``head_flow``
in every cycle except the one with ``action_cell``. ``head_flow`` loads only on a transfer, which waits
for a free head and for ``advance_pending`` to clear, and a head acts at the earliest two cycles after
its transfer. In the cycle before an action ``head_flow`` therefore already holds the acting head's
flow, and it cannot change until the E update has been accepted.

The three ``egress_stream`` mutants stay equivalent for the reason given above. That reason rests on
two properties that hold at every level, because the assembler's release inputs come only from the
slices: the engine's spacing of 4 cycles, and a fixed delay from ``rel_cell_valid`` to the four words,
since the cell buffer gives a release read priority over every write.

``entry_dropped[18]`` stuck at 0 lets an insert select entry 18 in the one cycle after it was dropped,
while entries 0 to 17 are all in use, and the first free entry above it as well. The insert then holds
two entries, and when both are dropped later the store's count falls by two for one insert and wraps
once the store empties, after which every late copy of slice 0 would be discarded as an overflow. A
phase that shows this needs 18 live late entries of one flow, a nineteenth of a second flow, a close of
that flow, and a late copy decided in the one cycle after the close reaches the store. The close comes
from the register clock (10 ns against 0.709 ns), so its core cycle moves between attempts and a sweep
of the copy's arrival can step over that cycle. No such phase was built.

Such a phase was built later, with ``fetch_gap`` and ``close_write_accepted`` beside it
(``runs/engine-race-mutants.rst``).

Run times
~~~~~~~~~

Run times on one core, before and after the slot reserve rounds, both built against the RTL of
771512f. The bench of 771512f was run by hand with the arguments that ``make bench`` gives, and the new
bench with ``make bench``:

=============  ==========  =========
Run            Before (s)  After (s)
=============  ==========  =========
workload       2.4         2.5
latency        1.7         1.7
review_merge   4.1         4.0
review_window  3.3         3.6
review_reset   4.4         4.1
review_state   1.6         1.5
resets         6.0         5.6
registers      6.3         5.7
replays        4.9         4.8
stalls         4.3         8.2
fills          3.0         3.2
all runs       42.1        45.0
=============  ==========  =========

Every run stays below the limit of 30 s. All runs together stay above the 40 s that the sign-off
command asks for, as they were before.

Scan data from every partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench still drives only the top's ``scan_in``. Random data at every partition's scan input would
need a force on ``dut.u_slice0`` to ``dut.u_slice3`` and ``dut.u_assembler`` (their ``scan_in`` ports,
16 bits in each final netlist), or on the top segment's input at ``dut.u_slice0``'s ``scan_out``. The
sign-off command's rules for a bench say that it does not reach inside ``dut``, and the bench check
runs the same bench at every level, so no such force was added. The gap described in Scan data in the
gate-level runs above stays open. It closes if the partitions' RTL passes ``scan_in`` to ``scan_out``
instead of tying it to 0, which is a change for the RTL's owner.

The partitions now pass ``scan_in`` through in RTL, and the bits reach every level's chains
(``runs/scan-data-gate-level.rst``).

Sign-off bench and gate-level runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's bench and gate-level checks were run with the new bench (commit aaacfbd) at the
top's level and at the assembler's level, one after the other on two cores. Both passed, with the
``stalls`` run on the synthesized and the final netlist from all four starts::

    harderwijk  PASS  bench        15 of 15 items passed, 430 s
                PASS  gatesim      22 of 22 items passed, 566 s
    assembler   PASS  bench        15 of 15 items passed, 527 s
                PASS  gatesim      22 of 22 items passed, 723 s

    final/test=stalls,seed=10   passes from seed1, seed2, seed3, ones

The merge slice's level was not run, because its gate-level check simulates all four slices as netlists
and took 1,594 s in the last full run. The mutant check was not rerun at any level, so the verdicts above
come from the hand-mutated runs.

Proofs of the egress stream mutants
-----------------------------------

The assembler's draw in the last whole sign-off run left four survivors: ``flow_counters.sv:54`` (mutant
8) and the three ``egress_stream`` mutants described above (94 at stream 1, 96 and 106 at stream 0).
The three ``egress_stream`` mutants are now proved equivalent under the slices' release timing, and that
timing is itself proved on the slice's RTL. Mutant 8 stays open as a long-counter survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - Mutant
     - Change
     - Answer
     - Proof or reason
   * - 8
     - ``flow_counters.sv:54``, bit 61 of ``command_value`` stuck at 0 (stream 0)
     - open
     - needs 2\ :sup:`29` loss events on one entry (see below)
   * - 94
     - ``egress_stream.sv:503``, ``word_index == 2'd0`` inverted in the enable of ``word_entry``
     - equivalent
     - ``shadow_word_entry``
   * - 96
     - ``egress_stream.sv:525``, the enable of ``port_entry`` stuck at 1
     - equivalent
     - ``shadow_port_entry``
   * - 106
     - ``egress_stream.sv:222``, bit 1 of ``cells_awaiting_words - 1'b1`` stuck at 0
     - equivalent
     - ``shadow_cells_awaiting``

Release timing
~~~~~~~~~~~~~~

The assembler's release inputs come only from the slices, through one register stage at the top. The
proofs assume three properties of these inputs, counted from the last cycle with the assembler's
``rst_n`` low:

* ``rel_cell_valid`` is high at most once in 4 cycles. The release engine reloads its ``spacing`` counter
  with 3 on every release and releases only at 0.
* The four words of a data release (``rel_cell_valid`` with ``rel_hole`` low) arrive exactly 2, 3, 4 and
  5 cycles after it, and no other words arrive. The engine raises ``read_valid`` in the same cycle as
  ``rel_cell_valid`` for a late or due cell and never for a hole, and the cell buffer gives that read
  priority over a pending write, so bank *k* is read *k* cycles later and its word leaves two cycles
  after that.
* In the two cycles after a reset cycle both valids are low. The slices, the release registers at the
  top and the assembler take copies of the same reset stage, each registered once, so they enter and
  leave reset in the same cycle, and a reset ends every cell in flight on both sides.

Neither the egress stream's ``eg_ready`` nor the cycle of a reset enters these properties, so a stall or
a reset in mid-cell does not break them, and both are left free in the proofs. The testbench cannot
check the properties as assertions, because it does not reach inside the top. They are proved instead
on ``release_engine`` and ``cell_buffer`` connected as in ``merge_slice``, with the top's release
registers and reset stages, every other input free and the memories' read data free
(``release_timing``). The same check with the words expected a cycle early fails (``release_early``).

Mutants beside the real registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant changes the next state of one register. Its proof builds the mutated register beside the
real one in one copy of ``egress_stream``, under the assumptions above, and asserts that both agree in
every cycle where the rest of the stream reads the register. Every other register then follows the
same sequence in both versions, so every output is the same.

* ``word_entry`` is read only through ``word_target``, which counts only in a cycle with ``data_done``
  (directly, and a cycle later through ``data_closing_entry`` while ``data_closing`` is high). The proof
  asserts that the mutated ``word_entry`` equals the real one whenever ``data_done`` is high.
* ``port_entry`` is read only through ``port_target``, which counts only with a word at the port after
  word 0 (``store_enable`` includes ``rel_word_valid``). The proof asserts equality whenever
  ``rel_word_valid`` is high and ``port_word_index`` is not 0.
* For ``cells_awaiting_words`` the proof asserts that the mutated register equals the real one in
  every cycle after the first reset.

The stream's ``stream_id`` is free, so each proof covers every stream. The check with ``word_entry[1]``
stuck at 0 in place of the survivor (mutant 28 of the same draw, which hung a run) fails
(``shadow_word_entry_bit``). The argument rests on the exact delay of the words: in a scratch copy of
``release_model.sv`` with the words one cycle later, the proofs of ``word_entry`` and ``port_entry``
both failed.

To keep the proofs in one clock domain, the copy under proof replaces each of the stream's five clock
gates by a clock enable on ``clk``. Every gate's enable
comes from a flop, so a flop behind a gate loads at exactly the edges that follow a cycle with the
enable high. The script that makes the copy stops if it does not find exactly five gates or if a
mutated line no longer holds the expected text.

Run ``tests/proofs/egress_stream_mutants/run.sh BUILD_FOLDER`` from the repository's root (``CPUS``
gives the cores, 4-7 by default). It prints one verdict per proof and ends with ``PROOFS PASS`` only if
every proof and every failing check gives its expected answer. The run for this record::

    proof release_timing: PASS as expected, 1 s
    proof release_early: FAIL as expected, 1 s
    proof shadow_word_entry: PASS as expected, 1 s
    proof shadow_port_entry: PASS as expected, 1 s
    proof shadow_cells_awaiting: PASS as expected, 2 s
    proof shadow_word_entry_bit: FAIL as expected, 1 s
    proof miter_data_done: FAIL as expected, 112 s
    PROOFS PASS

Whole-stream miters
~~~~~~~~~~~~~~~~~~~

The folder also holds a miter of two whole copies of ``egress_stream`` (``miter.sv``), one with the
mutant built in, that compares every output while it is valid. With the caught mutant 97 of the same
draw (``word_index == 2'd3`` inverted in ``data_done``) it fails as it should, and ``run.sh`` runs that
case. For the survivors the property-directed reachability of ABC did not finish. It has to learn that
the 4,096 stored data bits agree in both copies. On ``port_entry`` it had reached frame 12 with no
answer when a time limit of 25 minutes stopped it, and the unchanged stream against itself had not
finished either when it was stopped after 6 minutes. The other two survivors were not tried as
miters. ``MITERS=all`` runs all four, but for the survivors this is no proof.

Mutant 8
~~~~~~~~

Bit 61 of ``command_value`` is bit 29 of a ``LOSSES`` counter of stream 0, the first stream in the
multiplexer. The interface offers no way to write or preset a counter. ``FILLS`` and ``LOSSES`` are
read-only, ``COUNTER_CLEAR`` only sets them to zero, each read returns one 32-bit half, and every
counter is zeroed in the 256 cycles after each reset, before the pipeline starts any operation. A count
with bit 29 set therefore needs 2\ :sup:`29` loss events on one entry. The pipeline starts one operation
in two cycles, so this takes at least 2\ :sup:`30` cycles (0.76 s at 1.41 GHz). The ``stalls`` run above
simulates 48,943 cycles in 8.2 s, so such a test would run for about two days. No test was added.

What was not run
~~~~~~~~~~~~~~~~

The sign-off mutant check was not rerun, so the verdicts above come from the proofs. The testbench
was not changed and ``make bench`` was not rerun.
