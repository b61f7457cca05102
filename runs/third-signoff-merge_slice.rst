Third whole sign-off run of the merge slice
===========================================

The sign-off command ran whole on the merge slice's layout of commit b1c3d3e's flow, from a working tree
of commit c796fcd, whose only changes from the second run are documents and the pending list without the
``merge_slice:record`` row. It ran on three threads, with ``--record``, in 80 minutes.

Result
------

::

    SIGNOFF PASS merge_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Every check passed, as in the second run: lock, size, structure, design, placement, grid, crossings, lvs,
equiv, power, electrical, parasitics, corners, slack (36 of 36), bench, rtl, coverage, routing, macros,
ir, exceptions, constrained, clocks, sdc, gatesim (22 of 22), drc and mutants. The 20 figures that the run
wrote to ``runs/signoff.csv`` equal those of the second run (setup +2.5 ps, hold +6.6 ps, 144.8 mW,
65,457 synthesized cells, 15,227 um2 of cells), so the file did not change.

The merge slice is signed off on this layout. Its hand-off views (abstract and a timing model for each
corner, each corner in a session of its own) were written again from the same final layout.
