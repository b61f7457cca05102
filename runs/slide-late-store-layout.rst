Layout runs of the slide and late store mends
=============================================

Commit 06fb734 changed two things in the merge slice. A slide over waiting cells needs only an arrival
from the new window base on, and the late store counts the insert in flight exactly. The filter lost the
12-position mask behind the old restriction, and the store's space test gained a two-way select on the
filter's own insert. These runs laid the merge slice out again with ``make final-merge_slice THREADS=8
CPUS=0-7`` in a working build that held the layouts of commit dae7d9f, so only the merge slice and the
stages after it were redone. Figures are the flow's own, at the slow corner for setup and the fast one for
hold. The last layout of dae7d9f, for comparison, read -45.1 ps at global route, +5.0 ps after the
detailed route and +7.27 ps at the final stage.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Flow
     - Global route
     - Detailed route
     - ECO rounds
     - Final (func SS / hold FF)
   * - one repair round at global route (commit 06fb734)
     - -110.6, refused
     - not run
     - not run
     - not run
   * - two repair rounds (741bfa4)
     - -44.6
     - -54.2
     - -1.6 after round 3
     - +1.40 / +8.19, 20 router markers
   * - two rounds, and the ECO routes again every net left without wires
     - -44.6
     - -54.2
     - -11.3 after round 3
     - -11.31 / +8.30, no marker
   * - bitmap read nets held to M4-M6 from the global route on
     - -19.7
     - -38.5
     - -39.7, no repair found
     - -39.69 / +8.17
   * - as the second row, with the ECO's first round routing the bitmap read nets again on M4-M6
     - -44.6
     - -54.2
     - -162.1 after its first routing
     - stopped

One repair round
----------------

The global route stage repairs setup and hold and then routes the changed nets incrementally. After 2,764
setup buffers and 2,935 hold buffers, that route read an overflow of 4,050 and moved nets around the
crowded gcells near the middle memories' pin channel (134% of what the detailed router can fill at
(204.1, 31.9) um). About 50 endpoints lost up to 60 ps of wire, for example
``u_buffer.rel_data[11]``, ``pa_credit[0]`` and ``u_filter.u_bitmap_a.u_macro/wd_in[50]``::

    worst slack max -225.85      (global route, before repair)
    final ... -7.048 ...         (repair's own estimate, before the incremental route)
    [INFO GRT-0752] Incremental routing of 1 nets left an overflow of 4050. Rerouting them ...
    worst slack max -110.63

The flow now lets a level repair its global routes in more than one round, and the merge slice takes two
(``groute_repair_rounds``), so the second round times the detours. The second round read -44.6 ps.

Unwired nets after an ECO repair
--------------------------------

With two rounds the detailed route read -54.2 ps and the ECO brought it to +1.40 ps, but the final stage
left 20 router markers, shorts on M6 beside the bitmaps' pins. In the third setup round a repair step that
the layout tool took back had removed the wires of 187 nets (``GRT-1347``) while their pins stayed as
before, so the ECO, which routes again only the nets whose pins changed, left them open. The next round's
router then wired them through the crowded channel. The ECO now also routes every net that has no wires.
With that the layout is free of markers, and setup ends at -11.31 ps::

    final timing of merge_slice, func mode, ss corner: setup -11.31 ps, hold 23.01 ps
    final timing of merge_slice, func mode, ff corner: setup 73.05 ps, hold 8.30 ps

Nine endpoints stand within 5 ps of the limit. The worst are the filter's ``d_map`` registers, which take
the bitmaps' read data::

    u_filter.u_bitmap_a.u_macro/rd_out[6]    543.8           (228.9, 4.32)
    _106762_/B1                              802.2   258.4   (134.5, 1.35)
    ...
    u_filter.d_map[6]$_DFF_P_/D              926.3           slack -11.31

The bitmaps stand in the middle of the memory row, so their read data crosses the cell buffer memories to
the filter's logic, and where the router takes M2 and M3 near the far end the wire costs 260 to 300 ps.

Two attempts on the bitmap read nets
------------------------------------

Holding the 128 bitmap read nets to M4-M6 from the global route on took the ``d_map`` paths off the list,
but the new placement and route lost more elsewhere (``rel_data[135]`` at the port -38.8 ps through a
repair buffer placed 44 um up in a pin channel, the register bus inputs behind three hold buffers at
-19.9 ps, ``pa_data[8]`` to a lane register 250 um east at -19.7 ps), and the ECO found no repair. Routing
the same nets again on M4-M6 only in the ECO's first round, on the layout of the third row, read -162.1 ps
after its first routing, and the run was stopped. Neither is in the flow. The layout of the third row
stands, and the merge slice's setup miss stays open in ``signoff/pending`` (``flow-slack-merge_slice``).

Not run
-------

No run changed the outline, the memory row or the placement density. The top was laid out on the layout
of the third row (see the sign-off record of this commit).
