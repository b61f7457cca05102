Sign-off of the lane input mends
================================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit
dae7d9f, on this machine, with nothing else running, from 07:28 to 10:15 (167 minutes). The rebuild gave the merge
slice and the assembler of ``runs/defect-mends-signoff.rst`` again (flow +7.27 and +4.53 ps at SS, +8.21
and +8.16 ps of hold at FF) and the top of ``runs/top-lane-inputs.rst`` (+8.82 ps, hold +6.29 ps).
Later commits change documents, records and ``signoff/pending`` only.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Power
     - IR drop
     - Mutants (all / control)
     - RTL runs
   * - ``merge_slice``
     - SIGNOFF PASS, 27 passed
     - +7.64 / +5.70 ps
     - 151.2 mW
     - 0.88%
     - 100% (30 of 30, 2 proved equivalent) / 90% (18 of 20)
     - 41.2 s
   * - ``assembler``
     - SIGNOFF PASS, 27 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 96.7% (29 of 30) / 85% (17 of 20, 2 set aside)
     - 39.9 s
   * - ``harderwijk``
     - SIGNOFF OPEN, 28 passed; ir open on its four 'tool:' rows
     - +2.39 / +3.27 ps
     - 709.7 mW (the unit)
     - 5.81%, 6.16%, 42.3%, 35.0% ('tool:')
     - 96.7% (29 of 30) / 100% (20 of 20)
     - 43.9 s

The top's drc passed with no M5.S.2 marker in the 499 windows that the deck drew, and its slack passed
in both modes at every corner: setup +2.39 ps on ``pb_data[448]`` to ``u_slice3/pb_data[64]``, hold
+3.27 ps on ``pb_data[50]`` to ``u_slice0/pb_data[50]``. The four IR items read as in the round before,
from the command's handling of hardened partitions and the assembler's supplies, and stay open on their
'tool:' rows; ``make check-top-ir`` stands in.

.. code-block:: text

   SIGNOFF PASS merge_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS assembler: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        45 of 45 items passed, 294 s
   OPEN  ir           0 of 4 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 2587 s
   SIGNOFF OPEN harderwijk (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Mutant survivors: at the merge slice two control mutants, ``own_plane_b`` stuck at 1 (equivalent) and the
loss merge's ``grant[2]`` stuck at 1 in the queue shift; at the assembler bit 61 of the counter value
(unreachable in a bench run) and three control mutants; at the top the loss merge's queue index compare in
slice 3. ``runs/survivor-tests.rst`` gives the reasons. The sign-off command notes that the RTL runs took
41 s and 44 s in the merge slice's and the top's runs, over its 40 s mark.

Project checks and flat timing
------------------------------

The project's checks passed: scan shift through every chain at each level, the four-state run, the
sensor's keep-out at both levels, the free M7 tracks, the sensor rail at 0.377% on each of ``VDDA`` and
``VSSA``, and the top grid at 1.597% (``VDD``) and 1.516% (``VSS``), within the top's 1.6% share, both at
the clock trunk's buffer in channel 2, with the unit at 709.7 mW. The ``VDD`` figure rose from 1.487% on
99352f3 with the new top layout and stands 0.003 percentage points inside the share.

Flat timing failed on hold at FF, as in ``runs/top-lane-inputs.rst``:

.. code-block:: text

   flat timing of harderwijk, func mode, slow corner: worst setup slack 3.3 ps, worst hold slack 21.8 ps
   flat timing of harderwijk, func mode, fast corner: worst setup slack 117.2 ps, worst hold slack -8.3 ps
   flat timing of harderwijk, shift mode, slow corner: worst setup slack 3455.0 ps, worst hold slack 23.5 ps
   flat timing of harderwijk, shift mode, fast corner: worst setup slack 3836.3 ps, worst hold slack -8.0 ps
   signoff: summary
       pass  layout to final            1678 s
       pass  hand-off views              197 s
       pass  signoff of merge_slice     1908 s
       pass  signoff of assembler       2326 s
       FAIL  signoff of harderwijk      2598 s
       pass  project checks             1269 s
       FAIL  flat timing                  66 s

The top's ``FAIL`` in the summary is its SIGNOFF OPEN, which ``make signoff`` counts as not signed off.
The hand-off views' comparison with flat timing gave clock-to-output arcs within 5.2 ps of flat timing
without derates (``eg_last[3]`` at SS, 4.4 ps in release 1.0).
