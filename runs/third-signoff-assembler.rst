Third whole sign-off run of the assembler
=========================================

The sign-off command ran whole on the assembler's layout, rebuilt on this machine from commit d41196d by
the flow (unchanged since commit b1c3d3e for the partitions), on three threads, with ``--record``, and
took 102 minutes beside the top's flow runs on other cores.

Result
------

::

    SIGNOFF PASS assembler: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults,
    record

Every check passed: lock, size, structure, design, placement, lvs, crossings, equiv, rtl, routing,
electrical, parasitics, corners, slack (36 of 36), grid, coverage, power, bench, macros, ir, gatesim (22 of
22), drc, mutants, exceptions, clocks (10 of 10), constrained (19 of 19) and sdc (21 of 21). The record
item compared the run's figures with ``runs/signoff.csv`` and found them within its bounds: setup +1.7 ps,
hold +6.9 ps, 80.9 mW, 69,707 synthesized cells, 16,638 µm² of cells, 778 mm of wire, the same as the
second run.

As the command notes, the paths that touch the ``fakeram7_256x32``, ``fakeram_256x64`` and
``thermal_sensor`` views are estimates, since those views are typical only, and equivalence compares 1,012
of 76,841 points (the CRC generators' group registers) by 20,000 random cycles rather than by proof.
