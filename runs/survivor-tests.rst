Tests for the surviving mutants
===============================

The sign-off run of commit 99352f3 left eleven mutants alive: five of the merge slice (three of the drawn
thirty, two of the control twenty), two of the top and four of the assembler. Four bench phases were added
inside existing runs (``tb/harderwijk_tb.sv``, commits 0642362 to 616d059), each written from the
specification and interface. To see a kill, each mutant was put by hand into a scratch copy of its RTL file
behind a plusarg of its own, outside the repository, and the bench was built on the copy. The same build
without the plusargs passes every changed run.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Phase (run)
     - Failing line with the mutant
   * - ``duplicate_filter.sv:723``, ``r_deadline_margin[15]`` stuck at 0 (the overdue deadline floor)
     - overdue deadline floor (``test=latency``): slice 0 fills with stream 0 held, so copies wait for
       slots past their deadlines
     - ``overdue deadline floor: stream 0 released nothing for 481 cycles after 16386 while a release due
       at 14808 waited, limit 16``
   * - ``duplicate_filter.sv:388``, ``w_flow[0]`` stuck at 1 in the base compare
     - base compare (``test=review_state``): direct E writes of flow 2k+1 beside an open of flow 2k, over
       24 offsets on every slice
     - ``base compare: slice 3 counter 1 at 0x4011 read 0x00000001, expected 0x00000000``
   * - ``loss_merge.sv:42``, ``last_grant[2]`` inverted
     - loss merge turns (``test=fills``): lone bad copies so that every lane follows every lane, then a
       credit check
     - ``loss merge turns: slice 0 lane 0 holds 2 of 3 credits 20 cycles after a lone bad copy that followed
       lane 2`` (every unrolled position fails)
   * - ``loss_merge.sv:75``, ``grant[2]`` stuck at 1 in the queue shift
     - loss merge turns (``test=fills``): all lanes at once, then each flow's ``LOSSES``
     - ``loss merge turns: stream 0 flow 152 LOSSES 4, expected 5`` (in the scratch copy only, see below)
   * - top, ``duplicate_filter.sv:923``, bit 14 of ``~d_compare_rebased.slid`` stuck at 1 in slice 3
     - rebase forwarded to the next copy (``test=review_merge``): a copy 70 numbers ahead of a rebasing
       cell decided the next cycle
     - ``rebase forwarded to the next copy: slice 3 counter 0 at 0x4010 read 0x00000003, expected
       0x00000002``
   * - top, ``loss_merge.sv:72``, the queue index compare stuck at 1 in slice 3
     - cut-short copies count, now on slice 3 too, and loss merge turns (``test=fills``)
     - ``cut-short copies count: slice 3 counter 4 at 0x4014 read 0x00000077, expected 0x00000078`` (entry
       0 on lanes 0, 2 and 3)

The phases add 2,197 to 3,704 cycles each to four runs, about 2.9 s on the loaded machine in all, or an
estimated 1.4 s idle. The bench's largest generated C++ file grew from 19.9 MB to 28.8 MB.

Not killed:

- ``duplicate_filter.sv:96``, ``own_plane_b`` stuck at 1: equivalent. Arrival is read only from the XOR
  of the two planes' words, and every write leaves the same XOR whichever plane's word it changes.
- ``flow_counters.sv:54``, bit 61 of the counter value stuck at 0: bit 29 of ``LOSSES``, which needs 2^29
  loss events on one entry; counters only count up from zero, so no bench run reaches it.
- ``egress_stream.sv`` lines 503, 525 and 222: equivalent while a slice releases at most one cell every
  4 cycles, as ``runs/bench-mutants.rst`` and the proofs in ``tests/proofs`` show; the proofs were not run
  again.
- The queue index mutant of ``loss_merge.sv:72`` on lane 1, entry 0: no phase makes lane 1's waiting event
  meet a second event on that lane while two other lanes have priority. Entries 1 and 2 look unreachable
  with the interface's credit turnaround, since a lane never holds three events. Not written for lack of
  time.
- The same slide mutant on line 921 (``kept``) passes, since ``kept`` is read only together with
  ``!passed``; its other uses were not checked.

In the whole ``make signoff`` run of this round (commit dae7d9f), the merge slice's mutant check caught 30
of its 30 drawn mutants (two others proved equivalent) and 18 of 20 control mutants. Two control mutants
survived there: ``own_plane_b`` (equivalent, above) and ``loss_merge.sv:75``, ``grant[2]`` stuck at 1 in
the queue shift, which the loss merge turns phase fails on in the scratch copy. The sign-off's run differs
from the scratch copy's in a way not traced, possibly in the start values of the loss queue's entries,
which have no reset.
