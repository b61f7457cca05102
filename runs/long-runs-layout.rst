Layout runs of the jump
=======================

Commit 1461947 changed the merge slice's filter, engine, slot allocator and descriptor queue: a rebase over
waiting cells takes a copy at any distance and queues a jump ahead of it. These runs laid the merge slice
out again with ``make groute-merge_slice`` (and on to the views for the last two) at ``THREADS=2`` or ``4``,
each in a working build of its own, with the floorplan of commit 9e9b8d6 unless the row says otherwise.
Figures are the flow's own, at the slow corner for setup and the fast one for hold. The route stage refuses
a global route worse than -70 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Flow
     - Global route
     - Reroute overflow after the first repair
     - Final (func SS / hold FF)
   * - RTL of 1461947, floorplan and flow of 9e9b8d6 (42 um middle channel)
     - -107.9, refused
     - 5,187
     - not run
   * - the same RTL of 9e9b8d6 (no jump), for comparison
     - +3.9
     - 982
     - closed (the layouts of the egress flat timing record)
   * - placement density 0.65 instead of 0.68
     - -90.1, refused
     - 3,056
     - not run
   * - a smaller netlist (75,711 cells: one register copy less in each lane receiver, narrower slice event
       counts)
     - -77.7, refused
     - 3,846
     - not run
   * - middle channel of 70 um
     - -38.6
     - 2,131
     - +0.74 after the detailed route; -0.50 / +8.14 after the ECO
   * - the smaller netlist, middle channel of 70 um
     - -133.3, refused
     - 9,007
     - not run
   * - middle channel of 70 um with a placement region for the filter's copy of E (4,628 cells, 36 um wide),
       on both netlists
     - -379.7 and -380.3
     - 386,571 and 400,022 after repair
     - not run
   * - middle channel of 70 um, the top's hold-buffer removal in the slice's ECO
     - -38.6
     - as above
     - +4.98 / +8.02

In the first run the paths that missed ran from the filter's group lookup (``group_next``, ``group_entry``)
to its word-stage registers (``d_passed_stored``, ``d_slid_stored``, ``d_later_stored``, ``d_map``), from
the register bus inputs (``cfg_wdata`` to ``u_registers.request_data``, through an input buffer and a hold
buffer of 152 ps) and along the lane inputs. The filter's copy of E (4,096 registers) and its group
registers stood west of the first two cell-buffer banks (x about 40 um) and the word-stage registers in the
middle channel beside the bitmaps (x about 211 um), so the lookup crossed some 170 um of memories. The same
holds in the comparison run of the old RTL, where it met by a few ps. After the first repair round the
reroute around crowded gcells near the south pin field lengthened the paths again (overflow 5,187 against
982).

A wider middle channel gave the decision stage room, and the lookup paths met. A placement region for the
copy of E beside them packed 4,628 cells into 36 um and overflowed the global route, so it was dropped.
After the ECO the last misses were five register bus inputs (``cfg_valid`` into ``request_data[1, 2, 5, 7,
15]``, -0.15 to -0.50 ps), each behind three hold buffers and an AO32 driving 18.6 fF. The top's ECO already
takes such buffers out where the fast corner has hold to spare; that code moved to
``flow/lib/hold_buffers.tcl``, the slice's ECO sources it, and its second round took 53 hold buffers out::

    eco round 2: hold41061 taken out, hold 44.9 ps less its 14.9 ps
    eco round 2: 53 hold buffers taken out
    eco round 3: setup at corner ss met after 1 repairs
    final timing of merge_slice, func mode, ss corner: setup 4.98 ps, hold 21.71 ps, 0 unconstrained endpoints
    final timing of merge_slice, func mode, ff corner: setup 107.67 ps, hold 8.02 ps, 0 unconstrained endpoints

The smaller netlist is not in this layout, so the slice stays at 76,388 synthesized cells (65.7% of its
band by the sizing rule). Not checked in these runs: sign-off, the top, and the smaller netlist with the
hold-buffer removal.
