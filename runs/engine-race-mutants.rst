Engine race phases for the top's slice survivors
================================================

Three mutants of the top's draw in run 47 survived every bench run. Each sits on a race inside a slice
that no run reached: a gap fetch beside the advance that clears it, a close beside a direct commit, and
a late insert in the cycle after a close drops an entry.

.. list-table::
   :header-rows: 1

   * - Mutant (top's draw, run 47)
     - Change
   * - 25
     - ``flow_state.sv:107``, ``mirror_valid && mirror_flow == read_flow`` stuck at 0 in
       ``u_slice2.u_engine.u_flow_state.fetch_gap``
   * - 97 (control)
     - ``late_store.sv:64``, ``entry_dropped[18]`` stuck at 0 in ``u_slice0.u_late.insert_select``
   * - 104 (control)
     - ``release_engine.sv:155``, ``!direct_pending`` stuck at 1 in
       ``u_slice3.u_engine.close_write_accepted``

The phases
----------

The ``review_state`` run now restarts after its review cases (both resets) and runs three phases. Every
expected value comes from the reference model or the specification.

Gap fetch, slice 2 at D = 282
   Flow 60 is rebased four times over 64 lost numbers. Each time its next number is sent so that the
   engine fetches the flow's state in the cycle in which the advance clears the gap. The four send
   offsets cover that cycle with one cycle on either side. The phase checks the release order and the
   ``REBASES`` and ``HOLES`` counters.

Close beside a direct commit, slice 3 at D = 282
   A walk of 59 holes holds the engine while a cell of the closing flow and the first cell of another
   flow wait behind it. Opens of three new flows on three lanes keep the filter writing flow state
   around the close, so the close's write waits for the next head's direct commit. The phase repeats at
   offsets of -2, -1 and 0 cycles. After each close has completed (``STATUS`` bit 1 low) it reads
   ``FLOW_STATE`` and expects E = 0 and open = 0, and it checks the slice counters at the end.

Late drop, slice 0 at D = 846
   Eighteen late copies of flows 40 to 43 fill late entries 0 to 17, and a late copy of flow 50 takes
   entry 18. Flow 50 is closed from a known register clock edge, and three more late copies arrive about
   54, 55 and 56 core cycles after that edge, which covers the cycle after the close drops entry 18. The
   phase checks every egress cell and every counter of slice 0. Its timing checks are off, as in the
   ``long_gaps`` part of ``limits``, because copies that reach four lanes in the same cycle leave the
   schedule's order slack; content and counters stay checked.

Results
-------

The mutants were switched on in a bench built with the sign-off command's Verilator command line from
run 47's mutant check (``mutated.v``, with ``+signoff_mutant=N``) and the new testbench, and run as
``review_state +seed=6``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - First failing line
   * - 25
     - caught by the gap fetch
     - ``BENCH ERROR 11676: stream 2 flow 60: released seq 1131, expected 1132 (RELEASE_HEAD)``
   * - 97
     - caught by the late drop
     - ``BENCH ERROR 18486: stream 0 flow 42 seq 105 (RELEASE_LATE): payload byte 0 is 0xff, expected 0xe9``,
       then ``HOLES`` of slice 0 reads 0x10 where 0xf is expected
   * - 104
     - caught by the close beside a direct commit
     - ``BENCH ERROR: closed flow state at 0x4179 read 0x000101f4, expected 0x00000000 (mask 0x0003ffff)``
       (offsets -1 and 0)

The same build without a mutant passes: 20,140 cycles, 1,122 egress cells (582 holes), 0 errors. On the
clean RTL ``review_state`` grows from 9,661 to 20,140 cycles, from 1.6 to 3.6 s in ``make bench`` on one
core. No FIGURE line changed.

Mutant 97 behaves as a lost insert here: the late copy is lost and its number leaves as a hole. The
section Equivalent and open survivors of ``runs/bench-mutants.rst`` described it as two entries taken for
one insert, which was a reading of the RTL, not a run.

What was not run
----------------

Each mutant ran once, with seed 6, on ``review_state`` alone. The cycle offsets were found with probes
in a copy of the testbench that is not committed. The late drop depends on the core cycle in which the
close arrives from the register clock; it hit that cycle here with one cycle to spare on either side,
and a change earlier in the run that moves the arrival by more than that would need the offsets found
again.
