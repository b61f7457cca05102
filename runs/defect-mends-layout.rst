Layout runs of the defect mends
===============================

These runs laid out the merge slice after the mends of the release engine's lateness, the rebase below
the rebasing copy, the slide over waiting cells and the loss merge, each on a scratch checkout of the
commit named, with ``make final-merge_slice`` and, where the global route missed the detailed route's
floor, ``ROUTE_ANYWAY=1`` for a look. The last one went on to the top. Figures are the flow's own, at the
slow corner for setup and the fast one for hold. Run 47's merge slice, for comparison, read +9.1 ps at
global route, +11.4 ps after the detailed route and +3.9 ps after its ECO, with 95,560 cells.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 16 16 16

   * - Commit
     - RTL
     - Global route
     - Detailed route
     - Final (func SS / hold FF)
     - Cells after global route
   * - b941c49
     - engine alone
     - -79.2
     - -138.7, over 1,000 DRC markers left in its rounds
     - not run
     - 97,889
   * - 650ff96
     - engine, loss merge, rebase, overdue floor
     - -286.0
     - stopped
     - not run
     - 102,701
   * - 0393c87
     - as above, floor from a registered time
     - -3.6
     - +0.9
     - +6.28 / +8.26
     - 98,566
   * - 8fea2a1
     - and the slide over waiting cells
     - -100.5, refused
     - not run
     - not run
     - 101,279
   * - 16022f9
     - and the base compare a cycle later
     - -53.3
     - -22.7
     - -38.96 / +8.15
     - 100,661
   * - 9a23277
     - and the engine's registered time for the filter, and the base compare in two cycles
     - -45.1
     - +5.0
     - +7.27 / +8.21
     - 106,921

At 650ff96 the filter's new deadline floor added ``time_now`` to its own ``r`` stage. ``time_now`` comes
from the top with 425 ps of the period gone, so ``u_filter.d_deadline[1]`` read -237 ps at placement.
The floor was then taken from a register. A second run of 650ff96 at a placement density of 0.64
instead of 0.68 read -182.9 ps at global route, so the density was not the cause and stayed at 0.68.

At 8fea2a1 the base compare of a direct E write read the flow's window base through a 256-to-1 port
in the cycle of the engine's write, so ``u_filter.engine_base_pending`` read -96 ps, and the filter's
decision (``u_filter.event_kept``, -56 ps) and its grant to group lookup (``u_filter.group_next``, -45
ps) lost slack with the added area around them. Moving the compare one cycle later (16022f9) left -22
ps on it, and ``time_now``'s port nets, loaded by the filter's own time register too, made
``u_engine.time_sampled[10]`` miss by 39 ps. At 9a23277 the engine registers the whole time and the
filter takes it from there, and the base is read in one cycle and compared in the next, which closed the
merge slice at +7.27 ps with no DRC marker.

The top of 9a23277, laid out on that merge slice and the assembler of run 47 (the assembler's RTL is
unchanged), reads +1.1 ps at global route, -11.6 ps after the detailed route and -9.32 ps after its ECO,
hold +8.07 ps::

    u_slice2/pb_data[50] (merge_slice)    959.98  969.31   -9.32 (VIOLATED)
    g_egress[1].u_output.queue_ready_q[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1134.56 1137.47   -2.92 (VIOLATED)

The first path runs from the port ``pb_data[306]`` through the port buffer and two hold buffers of 15 ps
each to slice 2, whose setup at that pin is 52.3 ps in the new slice's Liberty view against about 17 ps
in run 47's. Three ECO rounds did not mend either path. The miss stands in ``signoff/pending`` as
``flow-slack-harderwijk``, and it was not worked on further in this session.
