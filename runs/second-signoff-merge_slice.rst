Second whole sign-off run of the merge slice
============================================

The sign-off command ran on the merge slice's layout built with the timing ECO stage, memory clock buffers
and uncopied clock gates (commit b1c3d3e's flow; the layout that CI's run on commit e8b0df7 rebuilt with
the same figures), from the working tree of commit 9ce26fe, on three threads, with ``--record``.

Result
------

It ended in ``SIGNOFF FAIL merge_slice (not signed off): 27 passed; failed: record``. Every check passed::

    PASS  lock, size, structure, design, placement, grid, crossings, lvs, equiv, power, electrical,
          parasitics, corners, slack (36 of 36), bench (14 of 14), rtl, coverage, routing, macros, ir,
          exceptions, constrained, clocks (10 of 10), sdc, gatesim (22 of 22), drc (3 of 3), mutants

and only the record item failed, on the pending list itself::

    FAIL  record       fail pending/*: nothing fails under the pending row merge_slice:record: remove the row
                       note: 20 figures were written to runs/signoff.csv, not compared

The row is removed, and ``runs/signoff.csv`` keeps the 20 figures that the run wrote (setup +2.5 ps, hold
+6.6 ps, 144.8 mW, 65,457 synthesized cells, 15,227 um2 of cells). The merge slice is not yet signed off: a
run that ends in SIGNOFF PASS with this list and record has not been made. The run took 80 minutes.

The items that failed in the first whole run pass: slack (setup -7.1 ps there), clocks (70.6 ps of slew at
the typical corner there) and gatesim (the random-start assertion there).

