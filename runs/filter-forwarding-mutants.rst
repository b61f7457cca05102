Testbench answers to the filter's forwarding survivors
======================================================

Run 47's mutant check left six survivors in the duplicate filter's forwarding logic, four in the merge
slice's draw and two in the top's. Four of them change a decision only when a copy is decided right
next to an E advance of its own flow, at window positions that no run produced. ``window_pairs`` puts
copies 1 to 3 cycles behind an advance, but always with E + 50 arrived and at E values whose low bits
it does not choose, and it never puts an advance right behind a slide. A new part of the ``limits``
run, ``forward_pairs``, now fails on those four. The other two change no output as far as the RTL
shows, but neither has a proof, so both stay open. The testbench change is commit 7c3727f, on top of
commit 8b3baf8.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - Mutant
     - Change
     - Effect
     - Answer
   * - merge_slice 20
     - ``duplicate_filter.sv:504``, bit 37 of ``~below_base & below`` stuck at 0 in ``compare_slid``
     - An advance decided right behind a slide of its flow does not pass position 37, so a number there
       that never arrived reads as arrived 64 numbers later.
     - killed, round ``advance_behind_slide``
   * - merge_slice 28
     - ``duplicate_filter.sv:494``, ``6'(p) < base[5:0]`` stuck at 0 (position 40) in
       ``compare_forward``
     - After an advance to an E with low bits 41 to 63, the next decision of the flow leaves position
       40 out of its later, passed and slid masks.
     - killed, round ``late_behind_advance``
   * - merge_slice 93
     - ``duplicate_filter.sv:92``, ``own_plane_b`` stuck at 1
     - A kept plane-A copy toggles plane B's word.
     - open, equivalent by the argument below
   * - merge_slice 106
     - ``duplicate_filter.sv:619``, ``d_rebase_forward`` stuck at 1
     - A copy decided right behind an advance that leaves the window empty rebases the flow.
     - killed, round ``empty_window``
   * - top 1
     - ``duplicate_filter.sv:498``, ``6'(p) < base[5:0]`` stuck at 1 in the ``next_mask`` of
       ``compare_own`` (position 56, slice 1)
     - A copy read while its flow's advance is being written sees position 56 inverted, unless the
       new E has low bits above 56.
     - killed, round ``second_behind_advance``
   * - top 108
     - ``duplicate_filter.sv:841``, ``open`` stuck at 1 in ``take_advance`` (slice 0)
     - An advance of a flow that is neither open nor closing would write E and open the flow.
     - open, equivalent by the argument below

The run part
------------

``forward_pairs`` runs last in ``limits``, after ``window_pairs``, on flows 80 to 83 of slice 1 at
D = 282. Each flow is opened by one cell on both planes, one number below the E that its round needs.
The rounds follow each other 520 cycles apart, so that every commit finds the engine idle. In each
round the head arrives on both planes and walks numbers from E through an advance, and the probe
arrives on plane A alone, timed against the head's commit slot as in ``window_pairs``. Every egress cell
is compared with the reference model. After the drain the part compares the slice counters with the
model, and it fails unless each probe was judged as planned and reached the arbiter at the planned
cycle against the advance, with the engine idle before the commit.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 22 20

   * - Round
     - Flow, E
     - Copies (numbers after E)
     - Probe against the advance
     - Model's judgement
   * - ``late_behind_advance``
     - 80, 1334
     - head 2, then 50, probe 20
     - 1 cycle behind
     - late store
   * - ``empty_window``
     - 81, 2570
     - head 2, probe 20
     - 1 cycle behind
     - descriptor queue
   * - ``second_behind_advance``
     - 82, 3904
     - head 2, probe 56
     - 2 cycles behind, nothing between
     - descriptor queue
   * - ``advance_behind_slide``
     - 83, 5824
     - head 40, probe 64, then 101 on both planes and 102
     - 1 cycle ahead, slides the base to E + 1
     - slid

In ``late_behind_advance`` the advance to E + 3 has low bits 57, so E + 50 sits at position 40 and the
probe must go to the late store. In ``advance_behind_slide`` the advance to E + 41 passes E + 1 to E +
40, E + 37 among them, and E + 101 must then read as not arrived. The part adds 4,479 cycles to
``limits`` (57,506 to 61,985).

Results
-------

Each mutant was switched on with ``+signoff_mutant=N`` in a bench built with the Verilator command of
run 47's mutant bench (``bench0/build.log.cmd`` of the merge slice's and the top's mutant folders), with
this branch's testbench in place of the clean checkout's, and run as the mutant check runs ``limits``
(seed 21). The same two builds pass ``limits`` without a mutant, and so does the plain bench.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Mutant
     - ``limits``
     - First line that names the mutant's effect
   * - merge_slice 20
     - FAIL
     - ``BENCH ERROR 60556: stream 1 flow 83 seq 5925 (RELEASE_HEAD): payload byte 0 is 0xff, expected 0x15``
   * - merge_slice 28
     - FAIL
     - ``BENCH ERROR 58525: stream 1 flow 80 seq 1354 (RELEASE_LATE): payload byte 0 is 0xff, expected 0xec``
   * - merge_slice 106
     - FAIL
     - ``BENCH ERROR: forward pairs: slice 1 counter 7 at 0x2017 read 0x00000001, expected 0x00000000``
   * - top 1
     - FAIL
     - ``BENCH ERROR 62646: forward pairs: slice 1 flow 82 still expects 54 releases from seq 3907 (RELEASE_HOLE)``
   * - merge_slice 93
     - pass
     -
   * - top 108
     - pass
     -

Under mutant 20 the holes of the next head leave 27 cycles after their slots before the payload error,
because E + 101 is discarded as a duplicate on both planes and the walk waits for E + 102. Under
mutant 1 the probe is discarded as a duplicate, so ``KEPT`` reads one less and ``DUPLICATES`` one more
than the model, and its head never comes. Mutant 106 changes no egress cell: the rebase writes the gap
of 17 numbers, which leave as the same holes that the walk would have sent, and only ``REBASES``
(counter 7) tells it apart.

Own plane stuck at 1 (mutant 93)
--------------------------------

Under this mutant a kept plane-A copy writes ``word_b ^ position`` to plane B instead of
``word_a ^ position`` to plane A, and a sliding plane-A copy writes both words. The earlier argument
(see Testbench answers to the mutant survivors) holds on this RTL. No decision reads a word alone: the
word stage registers ``r_word_a ^ r_word_b ^ next_mask`` as the map, and the advance and slide words
set plane A from plane B's word, so that only the XOR of the two words changes. Each word is forwarded
under its own write enable from the decision register and from the decision right ahead, and grants
stop while either enable is set, so both words of every decision are the latest ones whichever plane
was written. ``forward_rewrite`` reads ``w_write_b``, but only where the decision ahead wrote the flow
state without a slide, and an advance never writes plane B.

This was also tried as a proof, outside the repository, and did not finish, so it is no proof. An SBY
miter ran both filters from one state with the reset low in the first cycle and stated the argument as
an induction of depth 1: every register other than the words, their enables and the two maps equal in
both filters, the XOR of the two pending words of every flow equal, the read and decision stages holding
the latest words in each filter, and the maps equal behind a read or a decision. Its base case passes.
The induction step in z3 gave no answer in 11 minutes on the two whole filters and in 20 minutes with
the mutant's registers read from the reference filter. With the XOR of the words assumed rather than
proven, z3 found after 12 minutes a state that the invariant had left open: a flow state write without
a slide whose write enables differ between the filters, which the RTL never reaches because only a
copy writes plane B and only a rewrite writes it with the state. The invariant with that case added
was still running when this record was written. ``abc pdr`` did not get past building its AIG, which
holds the four bitmaps as 65,536 flops.

Advance of a closed flow (mutant 108)
-------------------------------------

The release engine sends an advance only for a head it has committed, and a head is dropped when its flow
is not open or is closing. The close writes E = 0 and open = 0 only when ``advance_busy`` is low, which
stays high until 3 cycles after the advance's grant, so the write comes after the advance's decision.
Every advance is therefore decided while its flow is open or closing, and ``closing`` blocks
``take_advance`` on its own. This needs the engine's close handshake, so a proof would have to take the
whole slice, and none was made. No phase races a close against an advance at the decision cycle, because
the handshake leaves no such cycle.

Run time
--------

Both builds of the plain bench ran ``limits`` (seed 21) three times each, alternately, on one core of
a machine that other jobs kept busy.

.. list-table::
   :header-rows: 1

   * - Bench
     - Cycles
     - Wall time (three runs)
   * - commit 8b3baf8
     - 57,506
     - 11.1, 10.4 and 10.0 s
   * - this branch
     - 61,985
     - 10.9, 11.1 and 11.1 s

The cycles rise by 7.8%, about 0.6 s here and 0.4 s of the 5.1 s that ``limits`` took in run 47's
mutant check. The FIGURE lines of ``limits`` are the same 22 lines with the same values, and all twelve
runs of ``make bench`` pass (58.7 s together on the loaded core, ``limits`` 12.5 s of it).

Not checked
-----------

* Mutants 20, 28, 106 and 1 were run with ``limits`` only, not with the other eleven runs.
* The mutants were tried on the mutated netlists of run 47, not through the sign-off command.
* Mutant 93 has no proof, see above. Mutant 108 has neither a test nor a proof.
* The two mutant builds still had a test name of their own for the new part, which the commit dropped.
  The plain bench was rebuilt from the commit for ``make bench`` and the run times.
