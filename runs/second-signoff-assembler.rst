Second whole sign-off run of the assembler
==========================================

The sign-off command ran whole on the assembler's layout of commit b1c3d3e's flow (timing ECO stage,
memory clock buffers, uncopied clock gates), on three threads, with ``--record``. A first attempt, started
beside the top's whole run, was ended by the machine running out of memory after 13 checks, all of which
had passed; the run below started alone on the same layout, from a working tree of commit 2257b94, and took
80 minutes.

Result
------

::

    SIGNOFF FAIL assembler (not signed off): 27 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    FAIL  record       fail pending/*: nothing fails under the pending row assembler:record: remove the row
                       note: 20 figures were written to runs/signoff.csv, not compared

Every check passed: lock, placement, size, structure, design, lvs, equiv, crossings, electrical,
parasitics, corners, slack (36 of 36), coverage, power, routing, rtl, grid, bench, macros, ir, gatesim
(22 of 22), drc, mutants, clocks (10 of 10), sdc, constrained and exceptions. The record item failed only
on the pending list's own ``assembler:record`` row, which nothing filled any more; the row is removed.
The run wrote its 20 figures to ``runs/signoff.csv``: setup +1.7 ps, hold +6.9 ps, 80.9 mW, 69,707
synthesized cells, 16,638 µm² of cells, 778 mm of wire.

The paths that touch the ``fakeram7_256x32``, ``fakeram_256x64`` and ``thermal_sensor`` views are
estimates, since those views are typical only. Equivalence compares 1,012 of 76,841 points (the CRC
generators' group registers) by 20,000 random cycles rather than by proof, as the command's note says.

A run that ends in SIGNOFF PASS with the row removed was not made in this session. Since the top's run
checked the assembler's GDS before this run existed, the top's levels item is still open.
