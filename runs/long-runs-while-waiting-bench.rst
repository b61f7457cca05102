Bench phases for long runs lost while cells wait
================================================

A flow whose cells wait (behind walks of other heads or an egress stall) and that loses 128 or more numbers
on both planes used to discard its next copies, since the copy after the run lay too far past the newest
waiting cell for the descriptor's 7 sequence bits. Every later copy was discarded too until the waiting
cells had left, and the delivered numbers in between left as holes. The merge slice of commit 1461947
rebases the window over the waiting cells at any distance and queues a jump ahead of the copy, which the
engine takes once the cells before it have left.

Four bench phases cover this, two in the ``stalls`` run and two in the ``review_window`` run, since the
sign-off bench takes at most twelve runs. The testbench model follows the new rule: every copy 64 to
32,767 past the window base that no slide takes rebases, a rebase over waiting cells queues its copy
behind a jump, and the head behind a jump walks every number from E up to 255 ahead, or only its last 12
numbers beyond that. Taking a jump costs the engine one cycle ahead of the walk, which the model's release
schedule counts.

Phases
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Phase
     - Run
     - Traffic
   * - run lost in an egress stall
     - ``stalls``
     - slice 0, D = 595, plane B 61 cycles ahead, stream 0 held from cycle 1,500 to 4,378, numbers 101 to
       228 lost across the sequence wrap
   * - runs lost in a long stall
     - ``stalls``
     - every stream held from cycle 200 to 5,800 at D = 282; slice 0 loses 300 numbers, slice 1 loses 128
       and then 160, slices 2 and 3 lose 140 with plane A or plane B 204 cycles behind, the last 5 reaching
       the slower plane only
   * - run lost behind a row of walks
     - ``review_window``
     - slice 0, D = 843, flows 7 and 8 lose 255 and 246 numbers at their own pace and rebase 17 cycles
       apart, flow 9 (plane B 120 behind) sends its last number before a run of 128 four cell times after
       flow 7's rebasing cell
   * - sequence errors while cells wait
     - ``review_window``
     - slices 0 and 1, D = 564, plane A's copy of 1030 with sequence bit 8 or bit 14 in error

Results
-------

Figures are the slice's ``HOLES``, ``WINDOW_DISCARDS`` and ``REBASES`` and the delivered numbers that left
as holes, on the RTL of 9e9b8d6 and after the merge of 1461947, the same in Verilator and Poppy. On the old
RTL, Verilator ran the bench of commit 4425084, whose phases read three counters twice, and Poppy gives the
same figures with the bench of 929c371.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Phase, slice
     - 9e9b8d6
     - 1461947 (expected)
   * - egress stall, 0
     - 166, 79, 1, 38
     - 128, 0, 1, 0
   * - long stall, 0 (run of 300)
     - 10, 46, 1, 10
     - 12, 0, 1, 0
   * - long stall, 1 (runs of 128 and 160)
     - 10, 86, 1, 10
     - 288, 0, 2, 0
   * - long stall, 2 (plane A behind)
     - 12, 347, 1, 12
     - 135, 0, 1, 0 (5 late data)
   * - long stall, 3 (plane B behind)
     - 12, 347, 1, 12
     - 135, 0, 1, 0 (5 late data)
   * - row of walks, 0
     - 658, 65, 3, 29
     - 629, 0, 3, 0
   * - sequence bit 8, 0
     - 0, 1, 0, 0
     - 12, 59, 1, 0
   * - sequence bit 14, 1
     - 0, 1, 0, 0
     - 12, 59, 1, 0

Lines from the ``stalls`` and ``review_window`` logs after the merge::

    run lost in an egress stall: 128 of 128 lost numbers left as holes, 0 as data; 172 other numbers as data, 0 as holes
    runs lost in a long stall, slice 0: 12 of 300 lost numbers left as holes, 0 as late data, 288 not at all (60 releases of other numbers as data, 0 as holes)
    runs lost in a long stall, slice 2: 135 of 140 lost numbers left as holes, 5 as late data, 0 not at all (220 releases of other numbers as data, 0 as holes)
    run lost behind a row of walks: flow 9, 128 of 128 lost numbers left as holes, 0 as data; 201 other numbers as data, 0 as holes
    sequence errors while cells wait, bit 8: seq 1286 left as data after 12 holes, 0 of the 30 delivered numbers from 1030 on left

On 9e9b8d6 both runs fail (``review_window`` with 85 errors, ``stalls`` with 91 in Poppy), and every other
run passes. After the merge all twelve runs pass.

The sequence error phase shows the cost of the new rule. A copy whose number is 256 or more too high, on
the faster plane while cells wait, now rebases the flow: the 12 numbers below the wrong one leave as holes,
the wrong number leaves with the payload of 1030, and the true numbers 1030 to 1059 never leave, since
every later copy lies behind the new window base. The old rule discarded that copy and lost nothing.

Changed expectations
--------------------

- ``review_window``, residue round 0, slice 2: plane A's header errors in sequence bits 0 to 15 now rebase
  eight times instead of three. The model's counters, which the run compares, move from 354 kept, 341
  duplicates, 11 window discards and 40 holes to 339, 323, 44 and 105. Five of the rebases lie in one busy
  stretch of stream 2, and the last head of it leaves exactly at the bound of the release schedule (16
  cycles after its slot, limit 16), with no margin left. Each walk's head there trails its holes by a
  cycle, which the model does not count.
- The overdue report limit of the scoreboard is raised for the long stall, whose first cells wait about
  5,600 cycles.
- The buffer now holds 255 cells. The ``stalls`` run's slot phases pass unchanged.

Run times
---------

On the shared machine (load 2 to 9 on 15 cores), the Verilator bench of the merged tree passed all twelve
runs in 100.4 s, with 13.7 s for ``review_window`` and 13.8 s for ``stalls``. The phases alone, each from
its own bring-up, took 1.6 s (egress stall, 7,661 cycles), 3.0 s (long stall, 13,506 cycles), 3.9 s (row of
walks, 16,745 cycles) and 1.0 s (sequence errors, 4,619 cycles), so they add about 4.9 s to
``review_window`` and 4.6 s to ``stalls``. The row of walks is long because flows 7 and 8 lose their gaps
at their own pace (8,942 cycles of the lane). A first version read three counters twice and took 1,606
more cycles in the long stall.

Not checked
-----------

The sign-off command, the gate-level runs, coverage and mutants were not run on the new phases. The
reference model and the Murphi models were not changed here. The egress stall phase gives 79 window
discards on the old RTL, where 80 had been expected for this traffic. The other three figures match, and
the difference was not traced.
