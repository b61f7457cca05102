Sign-off of the slide and late store mends
==========================================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit
8fb7751, on this machine, from 15:47 to 17:58 (131 minutes), of which the layout stages took 27 minutes. The layout stages gave the layouts of
``runs/slide-late-store-layout.rst`` again: the merge slice at -11.31 ps of setup at SS and +8.30 ps of
hold at FF in the flow's own timing, the assembler as before (+4.53 and +8.16 ps) and the top at +4.07 ps
and +8.14 ps. Later commits change documents, records and ``signoff/pending`` only.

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
     - SIGNOFF OPEN, 25 passed; electrical open on its slew row
     - +2.83 / +6.72 ps
     - 150.0 mW
     - 0.84%
     - 100% (30 of 30, 2 proved equivalent) / 90% (18 of 20)
     - 33.2 s
   * - ``assembler``
     - SIGNOFF PASS, 26 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 96.7% (29 of 30) / 85% (17 of 20, 2 set aside)
     - 36.4 s
   * - ``harderwijk``
     - SIGNOFF FAIL, 25 passed; slack failed on the merge slice's minimum period; ir open on its four
       'tool:' rows; levels open on the merge slice
     - +10.32 / +7.02 ps
     - 703.9 mW (the unit)
     - 5.76%, 6.11%, 42.3%, 35.0% ('tool:')
     - 96.7% (29 of 30) / 100% (20 of 20)
     - 33.0 s

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 600 s
           fail slew/func/SS: 6 pins over; worst rebuffer34713/A 0.393 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 613 s
   SIGNOFF OPEN merge_slice (not signed off): 25 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS assembler: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  slack        44 of 45 items passed, 421 s
           fail min_period/func/SS: -0.011358 ns (at least 0), u_slice0/clk_core; 4 of 4 endpoints miss, by 0.04543 ns in all
   OPEN  ir           0 of 4 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1772 s
   OPEN  levels       1 of 2 items passed, 0 s
   SIGNOFF FAIL harderwijk (not signed off): 25 passed; failed: slack; open: ir, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The merge slice
---------------

The sign-off command's own timing of the merge slice passes setup and hold at every corner in both modes:
setup +2.83 ps at SS on ``time_now[6]`` to ``g_lane[0].u_lane.beat_time[6]``, hold +6.72 ps at FF on the
cell buffer's write data. The flow's own timing of the same layout reads -11.31 ps on
``u_filter.d_map[6]``, the bitmaps' read data, and the command notes that paths through the memories are
estimates, since their timing views are typical only. The one open item is slew at six pins over 0.32 ns
(0.393 ns at worst), each the input of an inverter pair that the timing ECO placed in the crowded south end
of the middle memories' pin channel. It stands in ``signoff/pending`` with its cause.

The top
-------

The top's own paths pass in both modes at every corner: setup +10.32 ps on ``pb_data[421]`` to
``u_slice3/pb_data[37]``, hold +7.02 ps at FF on ``u_slice3/rel_data[17]`` to the top's release register.
Its one failed item is the minimum period of ``clk_core`` at the merge slice's pins: the slice's Liberty
view, written by the flow's views stage from the flow's own timing, carries the slice's internal setup
miss of 11.31 ps as a minimum period of 0.720 ns. That is the merge slice's flow miss seen from the top,
not a top path, and it now stands in ``signoff/pending`` as ``harderwijk:slack:min_period/func/SS``. The
four IR items read as in the rounds before, from the command's handling of hardened partitions and of the
assembler's supplies, and stay on their 'tool:' rows. The drc passed in the 499 windows that the deck drew.

Mutant survivors: at the merge slice ``own_plane_b`` stuck at 1 (equivalent) and the loss merge's
``grant[2]`` stuck at 1 in the queue shift; at the assembler the counter value's bit 61 and the three
``egress_stream`` mutants that the project's proofs settle; at the top the loss merge's queue index
compare in slice 3. Every level meets its mutant bars. The RTL runs now take 33 to 36 s, within the
command's 40 s mark.

Project checks and flat timing
------------------------------

The project's checks passed: scan shift through all 16 chains at every level, the four-state run (448
cycles, no control output unknown), the sensor's keep-out at both levels, the free M7 tracks, the sensor
rail at 0.377% on each of ``VDDA`` and ``VSSA``, and the top grid at 1.486% (``VDD``) and 1.498% (``VSS``)
of the top's 1.6% share, with the sensor rails at 1.276% and 1.164% across both levels.

Flat timing fails on setup at SS in the functional mode, on the merge slice's own path inside each slice,
and passes hold, which the round before missed by 8.3 ps on ``pb_data[50]``::

    flat timing of harderwijk, func mode, slow corner: clk_core       setup     -11.31  hold      23.32
    flat timing of harderwijk, func mode, fast corner: clk_core       setup      73.05  hold       6.41
    flat timing of harderwijk, shift mode, fast corner: clk_core      setup    3859.44  hold       5.74

The path is ``u_sliceN/u_filter.u_bitmap_a.u_macro`` to ``u_sliceN/u_filter.d_map[6]``, the flow's miss
of the merge slice, and it stands in ``signoff/pending`` under ``flat-timing``.

Not run
-------

No release run was made. ``make ci`` passed on a clean checkout of commit 876efc0, which adds only
documents, records and ``signoff/pending`` to 8fb7751, in 30 minutes.
