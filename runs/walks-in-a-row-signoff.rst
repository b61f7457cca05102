Sign-off of the rebase over waiting cells
=========================================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit
3710d41, on this machine, from 22:16 to 00:02 (106 minutes), of which the layout stages took about 16
minutes. The layout stages gave the layouts of ``runs/walks-in-a-row-layout.rst`` again, at 14 threads
where those ran at 4: the merge slice at +6.85 ps of setup at SS and +8.57 ps of hold at FF in the flow's
own timing, the assembler as before (+4.53 and +8.16 ps) and the top at +5.27 ps and +8.02 ps. Later
commits change documents, records, pictures and ``signoff/pending`` only.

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
     - SIGNOFF PASS, 26 passed
     - +5.84 / +7.89 ps
     - 151.8 mW
     - 1.07%
     - 100% (30 of 30, 2 proved equivalent) / 90% (18 of 20)
     - 33.0 s
   * - ``assembler``
     - SIGNOFF PASS, 26 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 96.7% (29 of 30) / 85% (17 of 20, 2 set aside)
     - 34.9 s
   * - ``harderwijk``
     - SIGNOFF OPEN, 27 passed; ir open on its four 'tool:' rows
     - +7.66 / +6.78 ps
     - 712.3 mW (the unit)
     - 5.83%, 6.19%, 42.3%, 35.0% ('tool:')
     - 96.7% (29 of 30) / 100% (20 of 20)
     - 33.4 s

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 319 s
   PASS  slack        36 of 36 items passed, 330 s
   SIGNOFF PASS merge_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS assembler: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        45 of 45 items passed, 415 s
           min_period/func/SS pass 0.004531 ns (at least 0), u_assembler/clk_core
   OPEN  ir           0 of 4 items passed, 967 s
           fail drop/VDD: 5.8316 % (at most 1.6), 40.8 mV at u_slice3 (234.009, 59.739) [open: tool: ...]
   SIGNOFF OPEN harderwijk (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The merge slice and the top
---------------------------

The merge slice passes every check, its electrical check with no slew over 0.32 ns and every port behind a
buffer, and its timing at every corner in both modes: setup +5.84 ps at SS, hold +7.89 ps at FF. The top's
own paths pass too (setup +7.66 ps on ``pb_data[440]`` to ``u_slice3/pb_data[56]``, hold +6.78 ps at FF in
an egress queue register), and the minimum period that the partitions' Liberty views carry now passes
(+4.5 ps at ``u_assembler/clk_core``). The levels check passes on both partitions' PASS. The four IR items
read as in the rounds before, from the command's handling of hardened partitions and of the assembler's
supplies, and stay on their 'tool:' rows, with their figures from this run. The drc passed in the 499
windows that the deck drew.

Mutant survivors: at the merge slice ``own_plane_b`` stuck at 1 and the loss merge's ``grant[2]`` stuck at
1 in the queue shift; at the assembler the counter value's bit 61 and the three ``egress_stream`` mutants
that the project's proofs settle; at the top the loss merge's queue index compare in slice 3. Every level
meets its mutant bars.

Project checks and flat timing
------------------------------

The project's checks passed: scan shift through all 16 chains at every level, the four-state run (448
cycles, no control output unknown), the sensor's keep-out at both levels, the free M7 tracks (none of
29,211 M7 signal shapes on a free track), the sensor rail at 0.377% on each of ``VDDA`` and ``VSSA``, and
the top grid at 1.229% (``VDD``) and 1.441% (``VSS``) of the top's 1.6% share, with the sensor rails at
1.276% and 1.164% across both levels.

Flat timing meets every path inside the partitions, where the round before missed setup by 11.31 ps on the
bitmaps' read data in every slice, and fails on two of the top's egress ports::

    flat timing of harderwijk, func mode, slow corner: clk_core       setup      -1.96  hold      24.23
    flat timing of harderwijk, func mode, fast corner: clk_core       setup     144.86  hold       1.95
    flat timing of harderwijk, shift mode, slow corner: clk_core      setup    3485.76  hold      24.23
    flat timing of harderwijk, shift mode, fast corner: clk_core      setup    3847.02  hold      -0.07

The setup miss runs from ``g_egress[3].u_output.shown_q[9]`` through the output buffer and a hold buffer
(``hold21448``) to ``eg_data[974]``, and the hold miss from ``eg_ready[2]`` through two hold buffers to
``g_egress[2].u_output.queue_ready_q[2]``. Flat timing takes the port budgets' reference register among the
partitions' registers as well (here ``u_slice0/g_lane[0].u_lane.queue_flow[17]``), which reads the top's
port paths worse than the top's own timing: the flow reads the hold of ``eg_ready[2]`` at +13.3 ps at FF
in shift, and the sign-off command the setup of ``eg_data[974]`` at +49.6 ps. Every loaded driver has
parasitics, and no endpoint is unconstrained but the 80 chain heads behind the partitions' ``scan_in``.
Both misses stand in ``signoff/pending`` under ``flat-timing``. A larger setup margin on the egress outputs
and a hold margin on ``eg_ready`` in the top's timing ECO would likely mend them; neither was tried.

Not run
-------

No release run was made. ``make ci`` passed on a clean checkout of commit 1494104, which adds only
documents, records, pictures and ``signoff/pending`` to 3710d41, in 24 minutes.
