Sign-off of run 47 from one make signoff
========================================

Run 47 is the layout of every level at commit c829622 and later: the merge slice with the function fixes
and its restructured filter, the assembler, and the top with the lane margin in its timing ECO. ``make
signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit 47b72ac, on
this machine, with nothing else running. It rebuilt every level from the RTL to GDS, wrote the hand-off
views, signed off the merge slice, the assembler and the top one after another, and ran the project's own
checks and flat timing. The layouts are the same as those of ``/work``'s working build of c829622: the
final DEFs of all three levels hash alike, and placement and global route gave the same result at 6 and
12 threads.

A first ``make signoff`` on commit c829622 was stopped after the two partitions: both failed the design
check alone, on the number of bench runs::

    FAIL  design       13 of 14 items passed, 195 s
            fail bench/runs: 14 runs (at most 12)

The three runs of the function misses had joined the bench as runs of their own. They now run as one run,
``limits``, with the new ``window_pairs`` as its last part, each part from both resets (commits 0476cf8
and 67c683b), and the bench has 12 runs again.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Power
     - IR drop
   * - ``merge_slice``
     - SIGNOFF PASS, 27 passed
     - +5.15 / +6.80 ps
     - 148.6 mW
     - 0.96%
   * - ``assembler``
     - SIGNOFF PASS, 27 passed
     - +4.68 / +8.10 ps
     - 80.9 mW
     - 1.02%
   * - ``harderwijk``
     - SIGNOFF OPEN, 28 passed, ir open on its four 'tool:' rows
     - +1.57 / +7.61 ps
     - 698.6 mW (the unit)
     - VDD 5.71%, VSS 6.06%, VDDA 42.3%, VSSA 35.0% (the command's reading)

Lines from the top's run::

    PASS  slack        45 of 45 items passed, 206 s
    PASS  clocks       16 of 16 items passed, 856 s
    OPEN  ir           0 of 4 items passed, 1077 s
            fail drop/VDD: 5.7084 % (at most 1.6), 40 mV at u_slice3 (234.009, 59.739) [open: tool: ...]
            fail drop/VSS: 6.0559 % (at most 1.6), 42.4 mV at u_slice3 (234.009, 59.766) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 2009 s
            note: the deck ran on 499 of the die's 2491 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN harderwijk (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The port skew of ``clk_core`` is 20.4, 16.1 and 15.6 ps at SS, TT and FF (at most 35.45 ps, 2,782 port
registers), and the goals read 235 cells per 1000 cycles per lane and 245,906 µm² of die.

The top's ir items stay open on their 'tool:' rows. The command again sinks each partition's current at a
few nodes of its pins (worst ``VDD`` node in ``u_slice3`` at (234.009, 59.739) µm, 40 mV) and puts the
assembler's whole power on ``VDDA`` and ``VSSA``. The project's own check of the top grid stands in for
them: ``VDD`` 1.506% and ``VSS`` 1.584% against 1.6%, at the clock trunk's stop in channel 2, with
every partition spread over its pins at its own run's power and the top's cells at 698.6 mW, and the
sensor rails 0.899% and 0.787% at the top, 1.276% and 1.164% with the assembler's 0.377%.

Project checks and flat timing
------------------------------

::

    project checks:
        pass  check-scan-merge_slice, check-scan-assembler, check-scan-harderwijk (16 chains each)
        pass  check-sensor-wires-assembler, check-sensor-wires-harderwijk
        pass  check-m7                 (none of 28,393 M7 signal shapes on a free track)
        pass  check-sensor-ir          (VDDA 0.377%, VSSA 0.377%)
        pass  check-top-ir             (VDD 1.506%, VSS 1.584%, VDDA 0.899%, VSSA 0.787%)
    flat timing of harderwijk, func mode, slow corner: worst setup slack 0.5 ps, worst hold slack 23.7 ps
    flat timing of harderwijk, func mode, fast corner: worst setup slack 142.9 ps, worst hold slack 6.0 ps
    flat timing of harderwijk, shift mode, slow corner: worst setup slack 3498.5 ps, worst hold slack 23.7 ps
    flat timing of harderwijk, shift mode, fast corner: worst setup slack 3852.9 ps, worst hold slack 6.1 ps

Against the top's run 40, flat timing's hold at FF went from -2.09 to +6.0 ps with no change made for it:
the new slices moved the unit's mean clock arrival. Its setup at SS went from +4.5 to +0.5 ps. Flat timing
lists 3,451 drivers without parasitics and 80 unconstrained endpoints in its report; the script leaves
both to each level's own sign-off and does not fail on them, and which nets they are was not read.

The four-state run was not part of this ``make signoff``: its make include stood alone, and no target
reached it. It ran by hand on the release commit's RTL (``make -f Makefile -f tools/fourstate.mk
fourstate``) and passed, 448 cycles after reset with no control output unknown, and it is a project check
from commit e1e06e4 on.

Memory
------

The merge slice's run in the first ``make signoff`` took 43.4 GB of the machine's 48 GB at its peak, 5 GB
short of the memory killer, so the levels are signed off one after another (``signoff.mk``).

What was not run
----------------

The drc check ran its deck on 499 of the top's 2,491 windows, as the command draws them. CI was not run as
a whole on the release commit: its flow is the flow that ``make signoff`` ran from the clean checkout, and
its equivalence, SLVT, floorplan, early and timing steps were run one by one on the working build of the
same layouts and passed. The early check of the assembler ran beside the assembler's release run, and the
machine then had 2.5 GB of its 48 GB left, so no check runs beside a sign-off run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on the same clean checkout, moved to the release commit
c470a93 (which adds only the recorded figures), one level after another:

::

    SIGNOFF PASS merge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    ERROR rtl          0 of 1 items passed, 258 s
            error run: read_slang: yosys exited with -9: no output; ...
    SIGNOFF FAIL assembler (not signed off): 27 passed; failed: rtl; ...
    PASS  rtl          7 of 7 items passed, 842 s
    PASS  record       44 of 44 items passed, 0 s
    SIGNOFF PASS assembler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The assembler's first release run lost its rtl check to the memory killer (exit -9), because the CI early
check of the assembler ran beside it; the second run, alone, passed. The top's release run was not made,
because a release run admits no open item and the top keeps its four 'tool:' rows open.
