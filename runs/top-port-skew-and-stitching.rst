=====================================================================
Top port skew, grid stitching and bump rows (runs 35 to 40)
=====================================================================

The top's whole run on run 34 failed on one clock item, the port skew at FF, and ``make check-top-ir``
failed at the north strip. These runs take both at their causes. Runs 36 to 38 ran on working trees of
the commits named in the table of runs; run 36's changes were dropped, and those of runs 37 and 38 went into
commit 63b5d2a (run 39). Run 40 was first laid out to global route on a working tree of 63b5d2a, and then
in full by ``make signoff`` on commit 5fc78f6.

Port skew at the fast corner
============================

The south strip's port registers (the register bus's ``cfg_`` and return registers and the time base)
arrived 17 ps after the port registers' mean at SS and 19 ps before it at FF in run 34, with the earliest
40 ps before (limit 35.45 ps). Read on run 34's final layout with the derates off, as the sign-off command
reads them:

.. code-block:: text

   corner  group                 registers  mean    min     max     (ps)
   SS      egress, north strip   5,416      518.0   504.6   533.7
   SS      register bus returns  192        540.6   526.1   548.0
   FF      egress, north strip   5,416      346.3   333.2   363.7
   FF      register bus returns  192        323.8   306.4   334.7

The south tap reaches its registers through 21 BUFx4f in LVT, balanced at SS against the north tap, whose
delay is the trunk's five BUFx24 stages and 110 um wires. From the slow to the fast corner the chain's delay
falls to 0.567 of itself (363 to 206 ps) and the trunk's to 0.683, so the balance made at SS opens by 40 ps
at FF. The kit's tables give the same order for one buffer: BUFx4f LVT 0.577, BUFx12f SLVT 0.642, BUFx24
SLVT 0.658. The register taps now take BUFx12f in SLVT as delay cells; the partition taps keep LVT, since
the partitions' own trees are LVT. On run 35, same reading:

.. code-block:: text

   SS      egress, north strip   5,416      521.4   507.1   536.5
   SS      register bus returns  192        533.1   525.6   544.6
   FF      egress, north strip   5,416      348.9   335.6   366.9
   FF      register bus returns  192        349.7   343.6   360.4

Flat timing in the functional mode at the slow corner, which missed by 1.06 ps on run 34, reads +0.9 ps on
run 35.

Drop on the top's grid
======================

On run 35's global route database, with each partition at its own run's power and the top's cells at run
34's instance power, ``make check-top-ir``'s script read 2.68% on ``VDD`` and 2.39% on ``VSS``. Solved again with
the partitions alone and with the top's cells alone, the same database gives:

.. list-table::
   :header-rows: 1

   * - Loads
     - VDD
     - VSS
   * - partitions alone
     - 0.69% (4.8 mV)
     - 1.14% (8.0 mV)
   * - top's cells alone
     - 2.33% (16.3 mV)
     - 1.96% (13.7 mV)

So the drop came from the top's own cells through the top's local grid, not from the bump lattice. Two
causes were found in the solver's current file and the DEF:

* Every strip and channel had a ``VSS`` spot at x 206 to 212 um (14.8 mV in the south strip, 15.2 and 16.7 mV
  in channels 2 and 3). The sensor rail's west ``VSSA`` M7 strap at x 208.232 um overlaps the lattice's
  ``VSS`` strap at 208.064 um, and the grid generator dropped that strap over the die's whole height, leaving
  ``VSS`` straps 21.6 um apart there.
* The north strip's clock leaf buffers and port buffers stand in the four rows above the egress fences:
  3.8 mW of the strip's 10.8 mW. Each of those rows' via stacks to M7 carried up to 154 uA, where the rows
  inside the fences carried about 1 uA. Nothing joins one row's rail to the next but the stacks.

The sensor rail's M7 straps now stop at the assembler, where they join its pins to the rail's M8 straps, and
the floorplan puts the missing ``VSS`` strap back outside the assembler with its neighbour's via stacks, fill
shapes and cuts to M8 (a first copy without the M5 and M6 fill shapes of the stacks left 196 ``Rect Only``
markers on M6 at the router). M3 straps, two pairs in every 10.8 um, stitch the rows of the strips and
channels together, and stop at the partitions. Last, the bump rows moved 10.8 um up, so that the north
strip has a ``VSS`` row inside it and a ``VDD`` row 11 um below it; the south strip, with a tenth of the
north strip's power, is then 7 um from its nearest ``VDD`` row and 29 um from ``VSS``.

Run 36 tried two other changes and dropped both. Building the sensor rail's M7 straps as a grid of the
assembler's own stopped the core straps at the assembler's edges: its straps then reached M8 only inside
it, and the assembler's ``VSS`` dropped 26.1 mV with the partitions alone (8.0 mV before). Taking the north
tap's clock buffers into the egress fences moved them to the fences' top rows instead, and ``VDD`` dropped
21.4 mV there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - 35
     - (before)
     - 2.683%
     - 2.388%
   * - 36
     - sensor rail as the assembler's grid, clock buffers fenced
     - 3.054%
     - 3.730%
   * - 37
     - ``VSS`` strap put back, sensor straps over the assembler alone
     - 2.438%
     - 2.137%
   * - 38
     - and M3 stitches, a pair in every 10.8 um
     - 1.692%
     - 1.274%
   * - 39
     - and two pairs in every 10.8 um
     - 1.661%
     - 1.263%
   * - 40
     - and the bump rows 10.8 um higher
     - 1.270%
     - 1.316%

These figures are on the global route databases, with run 34's instance power for the top's cells, so a
cell whose name changed since run 34 (a clock or repair buffer) carries no power in them. The sensor rails
read 0.899% (``VDDA``) and 0.787% (``VSSA``) throughout, 1.276% and 1.164% with the assembler's 0.377%.
The figures of the whole run below use that run's own power.

Layouts
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Final SS setup
     - Final FF hold
     - Markers
   * - 35
     - +8.3 ps, 0 overflow
     - +5.2 ps
     - +8.0 ps
     - 0
   * - 36
     - +11.9 ps, 0 overflow
     - (stopped)
     -
     -
   * - 37
     - +7.9 ps, 0 overflow
     - (not routed)
     -
     -
   * - 38
     - +7.9 ps, 0 overflow
     - (not routed)
     -
     -
   * - 39
     - +4.0 ps, 0 overflow
     - +5.8 ps
     - +8.0 ps
     - 0
   * - 40
     - +4.0 ps, 0 overflow
     - +5.8 ps
     - +8.0 ps
     - 0

The bump pads are pins on M9 and do not change placement or routing: run 40 has run 39's cells and slacks.

Whole sign-off run on commit 5fc78f6
====================================

``make signoff`` ran on a clean checkout of commit 5fc78f6 (``SIGNOFF_FLAGS=--record``, the partitions on
cores 0-5 and 6-11). It rebuilt every level from synthesis to GDS (run 40 at the top) and the hand-off
views. Its two partition runs did not finish: CI ran on cores 10-14 beside them, and the memory killer
ended the merge slice's run after lvs and the assembler's rtl check. The sign-off runs were then made one
level after another on the same build and checkout, each on 14 threads (``make signoff-merge_slice``,
``signoff-assembler``, ``signoff-harderwijk``, ``project-checks``, ``flat-timing``), so this is not the
single ``make signoff`` that the closure asks for. The clean checkout stood outside the project's parent
folder, so each run's lock item found no lock to compare (N/A); ``signoff lock`` in the project's own
checkout gives ``LOCK PASS``.

.. code-block:: text

   SIGNOFF PASS merge_slice: 26 passed    (setup +2.5 ps, hold +6.6 ps, 144.6 mW, 22 min)
   SIGNOFF PASS assembler: 26 passed      (setup +4.7 ps, hold +8.1 ps, 80.9 mW, 30 min)
   FAIL  slack  44 of 45 items passed
           fail setup/func/SS: -0.001656 ns (at least 0), pb_data[424] to u_slice3/pb_data[40]; 5 of 10487 endpoints miss
   FAIL  lvs    1 of 3 items passed
           fail gds/cells: 1 cells differ between the GDS and the database: merge_slice is not drawn as in its library
   PASS  clocks 16 of 16 items passed
           port_skew/func/FF/clk_core: 0.030302 ns (at most 0.03545), 0 of 2782 port registers over
   OPEN  ir     0 of 4 items passed   (5.55% VDD, 5.89% VSS, 42.3% VDDA, 35.0% VSSA, on their 'tool:' rows)
   FAIL  drc    2 of 3 items passed   (the same gds/cells item; 0 markers in 499 of 2,491 windows)
   PASS  levels 2 of 2 items passed
   SIGNOFF FAIL harderwijk (not signed off): 24 passed; failed: drc, lvs, slack; open: ir

The port skew item passes at every corner (30.3 ps at FF, 34.3 ps at SS, against 35.45 ps).

The gds/cells item of drc and lvs is a fault of the project's GDS merge. The merge keeps the level's cell
where a partition's GDS holds a cell of the same name, and run 40's top, with its new M3 straps, drew its
own ``VIA_VIA23_1_2_36_36``, one of the 160 cell names that it shares with the merge slice's GDS and the
only one drawn differently. The slices in the merged GDS therefore took the top's via. The merge now renames
such a cell of the partition first (commit 8c37b49; ``1 cells renamed`` in its log), and ``signoff run
signoff/harderwijk.toml --only drc,lvs`` on the merged GDS rebuilt with it, on the same build, passes both.
The whole top run was not repeated.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 2645 s
           note: the deck ran on 499 of the die's 2491 windows; --seed draws others

The setup miss is the plane B feed-through into slice 3: the ECO's hold round at FF put a BUFx2 hold buffer
(32 ps at SS) on ``pb_data[424]`` ahead of the slice's pin, and the flow's own timing at SS, with its own
reference register (+5.8 ps), read the path 7 ps better than the sign-off command does. It is listed in
``signoff/pending`` and not fixed.

The project's checks on the same build:

.. code-block:: text

   check-scan-merge_slice, -assembler, -harderwijk: PASS, 16 chains each
   sensor wires: PASS no other signal net below M8 over the sensor or its halo (both levels)
   free M7 tracks: PASS none of 31666 signal shapes on M7 lies on a free track
   sensor rail drop: PASS VDDA 0.377%, VSSA 0.377%, within the 0.4% share of the assembler
   top grid drop: VDD: 682.85 mW, worst 10.042 mV (1.435%) at clock_trunk_channel29828 at (234.5760, 216.2700) um
   top grid drop: VSS: 682.85 mW, worst 10.338 mV (1.477%) at clock_trunk_channel29828 at (234.5760, 216.0000) um
   top grid drop: PASS VDD 1.435%, VSS 1.477%, VDDA 0.899%, VSSA 0.787%, within the top's 1.6% share

Flat timing passes setup in both modes (func SS +4.5 ps) and misses hold at FF by 2.09 ps on two
``eg_ready[0]`` endpoints in both modes, where run 34 read +3.4 ps:

.. code-block:: text

   flat timing of harderwijk, func mode, fast corner: worst setup slack 123.8 ps, worst hold slack -2.1 ps

The flat constraints take the port budgets' reference at the mean arrival over all the unit's registers, a
slice register at 312 ps at FF, where the north strip's ``ready_q[13]`` takes the clock at 385 ps; the top's
own timing, whose reference is among the top's registers, reads +8.0 ps. The register taps' SLVT delay cells
put the top's registers later against the partitions' at FF than LVT cells did. Left open, with the two
setup and hold misses at the ports pulling in opposite directions on the lanes and the egress ready inputs.
