Release 1.0: make signoff with the release bars
===============================================

Release 1.0 is commit a527357. It adds to run 47 the partitions' scan pass-through in RTL
(``runs/scan-data-gate-level.rst``) and the testbench phases and proofs for the mutant survivors
(``runs/engine-race-mutants.rst``, ``runs/filter-forwarding-mutants.rst`` and the egress stream proofs
in ``runs/bench-mutants.rst``). ``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--release`` ran once
on a clean checkout of a527357, on this machine, with nothing else running. Each level's sign-off in it
is therefore ``signoff run signoff/NAME.toml --release``, so the one run is both the ``make signoff`` of
the release commit and the release run of every level. A release run compares its figures with
``runs/signoff.csv`` and can't record them. It compared them with the figures recorded at commit c470a93,
and every level's ``record`` check passed.

The rebuild gave the layouts of run 47 again. Synthesis sets the new ``SCAN_PASS`` parameter to 0, so the
three synthesized netlists are those of run 47, and the final DEFs of all three levels are equal, byte for
byte, to those of the working build of run 47. The flow's own figures were those of run 47 too: the merge
slice +3.9 ps setup at SS after its ECO, the assembler +4.5 ps, the top +5.0 ps, hold +8.3, +8.2 and
+8.1 ps at FF.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release verdict
     - Setup SS / hold FF
     - Power
     - Mutants (all / control)
   * - ``merge_slice``
     - SIGNOFF PASS, 28 passed
     - +5.15 / +6.80 ps
     - 148.6 mW
     - 30 of 30 / 19 of 20
   * - ``assembler``
     - SIGNOFF PASS, 28 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 29 of 30 / 17 of 20
   * - ``harderwijk``
     - SIGNOFF FAIL, 29 passed, ir failed on its four 'tool:' rows
     - +1.57 / +7.61 ps
     - 699.2 mW (the unit)
     - 30 of 30 / 19 of 20

At a release an open item fails, so the top's four IR drop items, which stand on 'tool:' rows of
``signoff/pending``, turn its verdict from SIGNOFF OPEN into SIGNOFF FAIL. Every other check of the top
passed, ``levels`` and ``record`` included. Lines from the top's run::

    PASS  mutants      2 of 2 items passed, 1060 s
            note: survivor 108 (control): rtl/slice/duplicate_filter.sv:841: u_slice0.u_filter.open stuck at 1 ...
    FAIL  ir           0 of 4 items passed, 1210 s
            fail drop/VDD: 5.7086 % (at most 1.6), 40 mV at u_slice3 (234.009, 59.739) [open: tool: ...]
            fail drop/VDDA: 42.307 % (at most 1.6), 296 mV at u_assembler (233.688, 257.216) [open: tool: ...]
            fail drop/VSS: 6.0561 % (at most 1.6), 42.4 mV at u_slice3 (234.009, 59.766) [open: tool: ...]
            fail drop/VSSA: 35.026 % (at most 1.6), 245 mV at u_assembler (233.688, 259.616) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2096 s
            note: the deck ran on 499 of the die's 2491 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       46 of 46 items passed, 0 s
    SIGNOFF FAIL harderwijk (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The IR figures are those of run 47 to the fourth digit, so the command treats the partitions' current and
the sensor rail as it did then (version 1.6d both times). The IR items were tried again in this run, as
every release run does, and gave the same readings.

Mutant survivors
----------------

The draws moved little with the new RTL. Of the thirteen survivors of run 47, ten are now caught by the
new phases or proved to change no output, and three remain. The table lists the survivors of this
run's draws:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - State
   * - merge_slice 93 (control)
     - ``u_filter.own_plane_b`` stuck at 1
     - only the XOR of the two bitmap words is used, so no output changes; a miter proof did not finish
       (``runs/filter-forwarding-mutants.rst``)
   * - harderwijk 108 (control)
     - ``u_slice0.u_filter.open`` stuck at 1 in ``take_advance``
     - the engine advances only an open or closing flow, and ``closing`` alone blocks the advance; no
       test and no proof
   * - assembler 8
     - bit 61 of a flow counter's read value stuck at 0
     - bit 29 of a LOSSES counter, which 2^29 loss events reach; no register writes a counter
   * - assembler 94, 96, 106 (control)
     - three ``egress_stream`` conditions
     - proved to change no output under the slices' release timing, itself proved on the slice RTL
       (``tests/proofs/egress_stream_mutants/run.sh``)

The sign-off command counts 94, 96 and 106 as survivors, since its own proof does not finish on them.

Bench time
----------

The sign-off command measured the RTL runs at 36.6 s (merge slice's run), 33.9 s (assembler's) and
35.4 s (top's) together, against its 40 s aim; run 47 measured 32.7 s.

What was not run
----------------

The project's checks and flat timing of this run are listed in the README with their figures. CI's
``make ci`` was not run on a527357 on this machine: a run was started after the release run and stopped
after its first minutes to make room for the second ``make signoff`` below. CI runs on the landing commit,
which differs from a527357 only in documents and records.

A release run compares its figures with ``runs/signoff.csv`` and can't record them, so a second ``make
signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record``, without the release bars, ran afterwards on another
clean checkout of a527357 and recorded the file. It rebuilt the same final DEFs and gave SIGNOFF PASS at
the merge slice and the assembler (27 passed each, ``record`` not applicable while recording) and
SIGNOFF OPEN at the top, 28 passed, with ``ir`` open on the same four 'tool:' rows and the same readings.
Only two recorded figures moved: the assembler's power from 80.9085 to 81.0046 mW and the unit's from
698.639 to 699.236 mW, because the testbench's random ``scan_in`` bits now toggle the partitions' scan
input buffers in the workload run.
