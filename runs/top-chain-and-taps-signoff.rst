Sign-off of the jump
====================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit 95ca406,
on this machine, from 17:52 to 20:48 (176 minutes). The layout stages took 32 minutes and gave the layouts of
``runs/long-runs-layout.rst`` and ``runs/top-chain-and-taps.rst`` again, at 14 threads where those ran at
8 or 12: the merge slice at +4.98 ps of setup at SS and +8.02 ps of hold at FF in the flow's own timing,
the assembler at +4.53 and +8.16 ps, and the top at +9.18 and +8.00 ps, each with no global route overflow
and no router DRC marker. Later commits change documents, records, pictures and ``signoff/pending`` only.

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
   * - ``merge_slice``
     - SIGNOFF PASS, 26 passed
     - +6.87 / +6.67 ps
     - 151.7 mW
     - 1.04%
     - 96.7% (29 of 30, 1 proved equivalent) / 85% (17 of 20)
   * - ``assembler``
     - SIGNOFF PASS, 26 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 96.7% (29 of 30) / 85% (17 of 20, 2 set aside)
   * - ``harderwijk``
     - SIGNOFF FAIL, 26 passed; drc failed, ir open on its four 'tool:' rows
     - +0.03 / +7.52 ps
     - 712.1 mW (the unit)
     - 5.83%, 6.18%, 42.3%, 35.0% ('tool:')
     - 93.3% (28 of 30) / 100% (20 of 20)

.. code-block:: text

   SIGNOFF PASS merge_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS assembler: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        45 of 45 items passed
           slack setup/func/SS 2.5e-05 ns (at least 0), pb_data[498] to u_slice3/pb_data[114]
   FAIL  drc          3 of 4 items passed, 2676 s
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (121.91, 79.79) in harderwijk, (121.88, 79.79) in harderwijk, (121.91, 82.10) in harderwijk and 29 more; stock blocks have none
           note: the deck ran on 499 of the die's 2491 windows; --seed draws others
   OPEN  ir           0 of 4 items passed, 1372 s
           fail drop/VDD: 5.8254 % (at most 1.6), 40.8 mV at u_slice3 (234.009, 59.739) [open: tool: ...]
   SIGNOFF FAIL harderwijk (not signed off): 26 passed; failed: drc; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's drc markers lie inside slice 3's outline, at slice coordinates that the slice's own sign-off did
not draw among its windows, and the router reported none at either level. Whether they come from the slice's
routing or from the top's shapes over it was not traced. They stand in ``signoff/pending`` as a listed
miss. At the top the mutants that survive are slice 3's loss queue index compare and slice 0's descriptor
queue ``room`` with its reset inverted (new in this run).

Mutant survivors of the merge slice: ``u_filter.r_deadline_margin[15]`` stuck at 0 (all), and
``u_filter.own_plane_b`` stuck at 1, ``u_slots.found_valid`` stuck at 1 and the loss merge's ``grant[2]``
stuck at 1 in the queue shift (control). ``r_deadline_margin[15]`` and ``found_valid`` survive for the
first time in this run; no test was written for them in this round, and both stay listed. At the assembler the survivors are those of the rounds before: the counter value's bit 61 and three ``egress_stream`` mutants that the project's proofs settle.

Project checks and flat timing
------------------------------

The project's checks passed: scan shift through all 16 chains at every level (the unit's longest chain
8,658 flops), the four-state run (448 cycles, no control output unknown), the sensor's keep-out at both
levels, the free M7 tracks (none of 31,048 M7 signal shapes on a free track), the sensor rail at 0.377% on
each of ``VDDA`` and ``VSSA``, and the top grid at 1.457% (``VDD``) and 1.465% (``VSS``) of the top's 1.6%
share, with the sensor rails at 1.276% and 1.164% across both levels. The top grid's drop rose from 1.229%
and 1.441% in the run of 3710d41 and stays inside its share.

Flat timing::

    flat timing of harderwijk, func mode, slow corner: clk_core       setup      -5.54  hold      13.24
    flat timing of harderwijk, func mode, fast corner: clk_core       setup     129.36  hold       1.82
    flat timing of harderwijk, shift mode, slow corner: clk_core      setup    3429.62  hold      19.77
    flat timing of harderwijk, shift mode, fast corner: clk_core      setup    3828.24  hold       1.73

It meets hold in both modes, every egress port and every path inside the partitions, and misses setup at
SS in func on ten lane inputs into the four slices, from -5.54 ps (``pb_data[105]`` into slice 0's
``beat_data[41]``) to -1.66 ps. The cause is in ``runs/top-chain-and-taps.rst``; the miss stands in
``signoff/pending`` under ``flat-timing``.

Not run
-------

No release run was made, and ``make ci`` was not run whole on this commit. Its timing, SLVT, floorplan,
equivalence and early checks were run one by one on this run's build (``make ci-timing-harderwijk
CI_AFTER_FLOW=`` and the like), and each passed.
