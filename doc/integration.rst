=================================
Harderwijk-PLC integration notes
=================================

Harderwijk-PLC is delivered as one hard macro, ``harderwijk``, for ASAP7 at 1.41 GHz. Inside it, four
``merge_slice`` partitions and one ``assembler`` partition, which holds the ``thermal_sensor`` macro,
stand in full-width bands between the top's strips and channels. These notes give what you need to place
the unit in the chip, feed it and time it against its neighbours. The ports, protocols and registers are
in the interface description. Figures name the run they come from. Run 47 is the layout of release 1.0
(commit c470a93), rebuilt by one ``make signoff`` on a clean checkout: both partitions gave SIGNOFF PASS,
and the top gave SIGNOFF OPEN with only its four IR drop items open on the sign-off command's 'tool:'
rows (see Power and IR drop). The top is therefore not signed off by the command, although every target
that the project measured is met.

The repository's present commit differs from release 1.0 in the merge slice's RTL and layout (the
defect mends of ``runs/defect-mends-signoff.rst``, ``runs/slide-late-store-layout.rst``,
``runs/walks-in-a-row-layout.rst`` and ``runs/long-runs-layout.rst``, and a middle pin channel of 70 µm
inside the slice) and in the top's layout. Its outline, pins, bumps and grid are those below. In its
sign-off run (``runs/top-chain-and-taps-signoff.rst``) the merge slice and the assembler give SIGNOFF PASS
and the top SIGNOFF FAIL, with its four IR drop items open on 'tool:' rows and its drc check failing on 32 M4 spacing markers inside slice 3's outline, not traced (see Open items in the README). Flat timing there meets hold in both modes, every egress port and every path
inside the partitions, and misses setup at SS by up to 5.54 ps on lane inputs into the slices, slice 0's
the worst; give your lane drivers that much setup in hand or time those ports with it in mind. The
hand-off views of that run carry the slice's new layout.
Every other figure in these notes is of run 47 unless it names another run.


Outline and pins
================

The unit is 468.018 µm wide and 525.420 µm high, an aspect of 1.12 (run 47). From south to north it holds
the south strip, ``u_slice3`` and ``u_slice2`` (both mirrored), ``u_assembler``, ``u_slice1``, ``u_slice0``
and the north strip, so every slice touches both fabric edges. The specification, section Floorplan,
derives these sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Band
     - Bottom (µm)
     - Top (µm)
   * - south strip
     - 0
     - 12.168
   * - ``u_slice3`` (mirrored)
     - 12.168
     - 107.208
   * - ``u_slice2`` (mirrored)
     - 117.480
     - 212.520
   * - ``u_assembler``
     - 222.816
     - 294.096
   * - ``u_slice1``
     - 304.368
     - 399.408
   * - ``u_slice0``
     - 409.680
     - 504.720
   * - north strip
     - 504.720
     - 525.420

Every partition is 451.602 µm wide and starts at x = 8.208 µm, between the two side strips. The channels
between the bands are 10.272 µm high, but for the one below the assembler, which is 10.296 µm (run 47).

.. list-table::
   :header-rows: 1
   :widths: 10 56 10 10

   * - Side
     - Ports
     - Pins
     - Layer
   * - West
     - ``pa_data``, ``pa_valid``, ``pa_start``, ``pa_credit``, ``pa_link``, each slice's lanes at the height
       of its own band (y = 14.3 to 502.6 µm)
     - 544
     - M4
   * - East
     - ``pb_data``, ``pb_valid``, ``pb_start``, ``pb_credit``, ``pb_link``, placed as on the west edge
     - 544
     - M4
   * - North
     - ``eg_data``, ``eg_header``, ``eg_valid``, ``eg_last``, ``eg_ready``, stream 0 at x = 8.9 to
       120.3 µm, stream 1 at 122.3 to 178.5 µm, stream 2 at 290.0 to 346.4 µm and stream 3 at 349.2 to
       459.2 µm
     - 1,292
     - M5
   * - South
     - ``clk_core`` (x = 234.012 µm, the middle of the edge), ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``reg_req``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 121
     - M5

The pin places and counts are those of run 47's final DEF, from which the hand-off abstract is written.
The lanes cross the 8.2 µm side strips to their slice without a register, so keep the fabric's drivers
and receivers near the west and east edges.


Supplies and bumps
==================

The unit has four supplies: ``VDD`` and ``VSS`` for the core and the memories, and ``VDDA`` and ``VSSA``
for the thermal sensor alone. You reach them only through bumps over the unit. The top's grid runs on M8
(horizontal) and M9 (vertical) straps, 2.0 µm wide (the layers' limit) in ``VDD`` and ``VSS`` pairs at a
21.6 µm pitch, and reaches the partitions' M6 power pins through M7 straps 0.544 µm wide at a 10.8 µm
pitch. The supply pins of the abstract are pads of 16 µm on the M9 straps, with an M8 pin of the same net
under each. Over the unit, M8 and M9 belong to its grid.

Bump lattice
------------

All figures are from the final layout of run 47, in µm from the unit's south-west corner. Run 40 had the
same lattice.

* Strap pair *k* (0 to 21) has its ``VDD`` M9 strap centred at x = 6.0 + 21.6 *k* and its ``VSS`` strap
  3.6 µm east of it. The M8 pairs are centred on the die's height: ``VDD`` at y = 1.71 + 21.6 *m* and ``VSS``
  3.6 µm north of it, for *m* = 0 to 24.
* Every strap pair takes bumps. ``VDD`` pads are centred at x = 6.0 + 21.6 *i* and y = 19.31 + 43.2 *j*,
  and ``VSS`` pads at x = 9.6 + 21.6 *i* and y = 40.91 + 43.2 *j*, for *i* = 0 to 21 and *j* = 0 to 11, each
  over part of its own M8 strap. That gives 264 pads a rail, each carrying about 3.7 mA. The rows are set
  so that the north strip, which draws half the top's own power, has a ``VSS`` row inside it and a ``VDD``
  row 10.2 µm below its south edge.
* Neighbouring ``VDD`` pads stand 21.6 µm apart, and a ``VDD`` pad and its nearest ``VSS`` pad 21.9 µm.
* ``VDDA`` and ``VSSA`` each take one pad on an M9 strap of their own, a 1.6 µm pair in the gap between
  core pairs 10 and 11. The ``VDDA`` pad is centred at (233.0, 241.1) and the ``VSSA`` pad at (236.2, 262.7),
  21.8 µm apart, each over a crossing of its own M8 strap.

Place one bump, or one landing of the chip's own top grid, over every pad. The unit's IR figures assume a
feed at each, and a missing one raises the drop around it. Join nothing else to the ``VDDA`` and ``VSSA``
bumps. The sensor's two pads lie 12.1 µm from the nearest core pads (``VDD`` at (243.6, 235.3) and ``VSS``
at (225.6, 256.9)), so a bump plan that cannot place bumps that close must leave those two core pads
without a bump (see Open items).

Power and IR drop
-----------------

Power was read by the sign-off command at the typical corner on the bench's workload run
(``test=workload``), level by level.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Level
     - Power
     - Run
   * - ``merge_slice``, each
     - 148.6 mW
     - the merge slice's whole sign-off run on run 47
   * - ``assembler``
     - 81.0 mW
     - the assembler's release run of 1.0 (layout of run 47)
   * - ``harderwijk``, own cells
     - 23.7 mW
     - the top's release run of 1.0, less the partitions' own runs
   * - Unit
     - 699.2 mW
     - the top's release run of 1.0, each partition at its own run's power
   * - Sensor (``VDDA``)
     - 1.05 mW
     - 1.5 mA at 0.7 V, the specification's figure

The static IR drop limits of the specification are 3% on the core rails and 2% on the sensor rail, from
the bumps to every cell. They are shared between the top and the partitions as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - Level
     - Core rails
     - Sensor rail
     - Measured
   * - ``harderwijk``
     - 1.6%
     - 1.6%
     - see below
   * - ``merge_slice``
     - 1.4%
     -
     - 0.96% (whole sign-off run on run 47)
   * - ``assembler``
     - 1.4%
     - 0.4%
     - core rails 1.02% (whole sign-off run on run 47), sensor rail 0.377% on each of ``VDDA`` and
       ``VSSA`` (``make check-sensor-ir`` on the same layout)
   * - Total
     - 3.0%
     - 2.0%
     -

The sign-off command's solver cannot judge the top's grid. It sinks each partition's current at a few
nodes of the partition's pins, and it puts the assembler's whole power on ``VDDA`` and ``VSSA``, where the
sensor draws 1.5 mA. The top's four drop items are therefore 'tool:' rows in the sign-off command's pending
list (``signoff/pending``), and ``make check-top-ir`` stands in for them. It solves the top's grid in the
layout tool with each partition's current spread over its own pins at its own whole run's power, the top's
cells at their power in the top's run, and the sensor rails at 1.5 mA. In release 1.0 it reads 1.517%
(``VDD``) and 1.594% (``VSS``), within the top's 1.6% share, both at the clock trunk's buffer in channel 2.
The slices' higher power since the function fixes took ``VSS`` from 1.477% (run 40) to 1.584% (run 47),
and the testbench's random scan bits, which now reach the partitions' scan inputs in the workload run,
to within 0.006 percentage points of the share. The sensor rails pass: 0.899% (``VDDA``) and 0.787% (``VSSA``) at the top,
1.276% and 1.164% with the assembler's share. The sign-off command reads 5.71% and 6.06% on the core rails,
42.3% on ``VDDA`` and 35.0% on ``VSSA`` (release 1.0, as on run 47), on its 'tool:' rows. If your bump plan differs from
the lattice above, run the drop again with your own bumps.


Routing over the unit
=====================

The partitions route signals up to M6 and the top up to M7. On M7, whose tracks are vertical at a 64 nm
pitch, the top leaves every third track free for your buses. The free tracks lie at
x = 0.144 + 0.192 *k* µm. The abstract's M7 obstruction leaves them open with 48 nm of clearance on each
side, so a minimum-width M7 wire on a free track may cross the unit. ``make check-m7`` found none of the
28,393 M7 signal shapes of run 47 on a free track. Drop no via from a free track inside the unit's
outline, because M6 and M8 belong to the unit. No wire of yours may cross the sensor or its halo below M8
(see Thermal sensor), and the unit's own M7 supply straps stand on some free tracks (see Open items).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 23 23

   * - Clock
     - Source
     - Period
     - Mean arrival inside the unit, run 47 (SS, TT, FF)
     - Sign-off reading, run 47 (SS, TT, FF)
   * - ``clk_core``
     - your core tree, at the ``clk_core`` pin
     - 0.709 ns
     - 508, 398 and 337 ps
     - 516, 405 and 344 ps
   * - ``clk_reg``
     - the host's register clock, at the ``clk_reg`` pin
     - 10 ns
     - 56, 41 and 33 ps
     - 56, 41 and 33 ps
   * - ``clk_sensor``
     - generated inside from ``clk_core`` / 28, not a port
     - 19.852 ns
     - 890, 673 and 557 ps
     - 887, 672 and 557 ps

Each figure is the mean clock arrival from the pin that the constraints take as the reference of the
port budgets. The run 47 figures were timed in the layout tool on the extracted final layout of run 47,
one corner a session, with the functional constraints (``flow/clock_arrival.tcl``). The sign-off command's
own reading comes from the top's whole run in ``make signoff`` on run 47, which extracts the wires itself
and so reads ``clk_core`` up to 7 ps later. Inside the unit, ``clk_core`` runs up a trunk on the die's
centre line from the pin, and the timing ECO trims each partition's tap to the top registers' mean
arrival. In the sign-off reading on run 47 the 2,782 port registers of ``clk_core`` lay within 20.4, 16.1
and 15.6 ps of their mean at SS, TT and FF, against the 35.45 ps limit.

The port budgets count from that mean arrival, not from the pin. Balance your tree so that your registers
that talk to the unit see ``clk_core`` as late as the unit's port registers do, which means that the
``clk_core`` pin must be reached 508 ps (SS, run 47) ahead of them. Any difference comes out of your side
of each budget. The fabric receivers and the egress receiver must be on the same tree as the unit.
``clk_reg`` is asynchronous to ``clk_core``, and the register port synchronizes every crossing inside.

``clk_sensor`` is a register in the top that toggles every 14 ``clk_core`` cycles and stops low while the
core is in reset. In scan shift every clock runs at 10 ns, ``clk_core`` included, and ``test_mode``
passes ``clk_core`` to the sensor domain in place of the divided clock. The multiplexer that does this is
not glitch-free, so change ``test_mode`` only while ``rst_core_n`` is low.


Resets
======

Both resets are active low, may assert at any time and are released inside through two-flop
synchronizers, so you need not release them in step with a clock.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (2.8 ns)
     - Resets all core logic, the slices and the assembler. Every flow closes, and cells in progress on the
       lanes and the egress streams are abandoned. ``pa_link`` and ``pb_link`` fall at the fourth
       ``clk_core`` edge after ``rst_core_n`` falls (the specification, section Resets, says what can
       still leave before it) and rise again about 263 cycles after the release, when the slices have cleared their state. The sensor domain leaves
       reset 56 cycles after the rest of the core.
   * - ``rst_reg_n``
     - 2 ``clk_reg`` cycles (20 ns)
     - Resets the host side of the register port and abandons an open handshake. The registers keep their
       values.

The specification, section Resets, gives the reasons for these lengths. The egress receiver must take the
same core reset as the unit, because a reset abandons a cell in progress. The fabric must zero its credits
for a lane whenever that lane's link is low. Inside the unit, ``rst_core_n`` must reach both flops of its
synchronizer within one ``clk_core`` period. In run 47 it reaches both flops 42 ps after the pin at SS
(layout tool, extracted, from ``flow/clock_arrival.tcl``).


Register port
=============

The register bus inside the unit runs on a request chain and a return chain with a register stage in
every channel. A request reaches a partition whose pins face the *n*-th channel from the south *n* + 1
``clk_core`` cycles after the register port issues it, and its answer reaches the response register
*n* + 2 cycles after the partition raises ``cfg_rvalid``. Slice 0, at the fourth channel, is the farthest
and adds 11 cycles (7.8 ns) to the partition's own answer time. The specification, section Partition port
budgets, gives the stages.

A host needs no change for this latency, because the four-phase handshake absorbs it. ``reg_ack`` simply
rises later for a farther block, so the host waits for ``reg_ack`` rather than counting cycles.


Scan
====

Each level has 16 chains, stitched by location in the layout. Top chain *i* enters at ``scan_in[i]``, runs
through chain *i* of ``u_slice3``, ``u_slice2``, ``u_assembler``, ``u_slice1`` and ``u_slice0``, then
through the top's own segment, and leaves at ``scan_out[i]``. The six flops of the reset synchronizers
stay off the chains. The RTL has no chains: there each partition passes ``scan_in`` straight to
``scan_out``, so in an RTL simulation of the unit ``scan_out`` follows ``scan_in`` in the same cycle.
Only the netlists shift.

To shift, hold ``rst_core_n`` low, set ``test_mode`` to 1, set ``scan_en`` to 1 and run ``clk_core`` and
``clk_reg`` at 10 ns (100 MHz). In functional operation both ``test_mode`` and ``scan_en`` must be 0.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Flops a chain
     - Flops on chains
   * - ``merge_slice``
     - 1,584 (chain 15: 1,571)
     - 25,331
   * - ``assembler``
     - 1,564 (chain 15: 1,550)
     - 25,010
   * - ``harderwijk``, own segment
     - up to 554
     - 7,885
   * - Whole unit, top chain
     - 8,454 (chains 0, 1 and 15: 7,954, 7,987 and 8,376)
     - 134,219

These counts come from the scan shift checks (``make check-scan-merge_slice``, ``check-scan-assembler`` and
``check-scan-harderwijk``) on the final netlists of run 47, which shifted a pattern through all 16 chains of
each level in the simulator. One load of the longest chain takes 8,454 cycles, 84.5 µs at 100 MHz. Top
chain 1 inverts its data, and the other 15 pass it through unchanged. Chain 15 of the merge slice inverts,
so top chain 15 passes four inversions and ends unchanged. Top chain 0 holds 7,954 flops but delays its
data by 7,953 cycles, as the check traced it.


Thermal sensor
==============

The ``thermal_sensor`` macro (30 × 20 µm) is placed R0, pins to the south, inside the assembler. Its
centre is at (233.688, 258.416) µm, 4.3 µm from the unit's centre, against the specification's limit of
60 µm. The assembler keeps a 5 µm placement halo around it, so the keep-out spans (213.688, 243.416) to
(253.688, 273.416) µm. No signal may cross the sensor or its halo below M8, and the unit's own wires keep
out of it at every level (``make check-sensor-wires-assembler`` and ``check-sensor-wires-harderwijk`` on
run 47).

The sensor's outputs are valid 1.2 ns after its clock, its inputs need 0.8 ns of setup and 0.2 ns of hold,
and it draws 1.5 mA from ``VDDA`` and ``VSSA`` at 0.7 V. Its LEF and Liberty (SS, TT and FF) and its
model are written by the project from the analog team's figures. The unit reads it through the
``SENSOR_CTRL`` and ``SENSOR_RESULT`` registers. ``VDDA`` and ``VSSA`` reach the assembler's pins, the
sensor's M6 rail bars extended past the halo, through their own M9 pair under their bumps, two M8 straps
of each net across the assembler band (``VDDA`` at y = 247.1 and 253.5 µm, ``VSSA`` at y = 250.3 and
256.7 µm) and an M7 pair over each pin (x = 205.7 and 208.2 µm, and 255.7 and 258.2 µm), all 1.6 µm wide
on M8 and M9 (run 47). The M8 straps lie 2.3 µm south of the places these notes gave for run 34.


Port budgets
============

The unit's ports are budgeted against the chip as below, and you must meet the other half of each path.
Each figure is the maximum external delay, counted from the mean clock arrival at the unit's port
registers (see Clocks). Every minimum is 0. The drivers are taken as ``BUFx4_ASAP7_75t_R`` and the loads
as 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - In (ps)
     - Out (ps)
     - Mode
   * - ``pa_data``, ``pa_valid``, ``pa_start``, ``pa_credit``, ``pa_link``
     - ``clk_core``
     - 285
     - 285
     - ``func``
   * - ``pb_data``, ``pb_valid``, ``pb_start``, ``pb_credit``, ``pb_link``
     - ``clk_core``
     - 355
     - 355
     - ``func``
   * - ``eg_data``, ``eg_header``, ``eg_valid``, ``eg_last``, ``eg_ready``
     - ``clk_core``
     - 320
     - 320
     - ``func``
   * - ``reg_``
     - ``clk_reg``
     - 4,000
     - 4,000
     - ``func``
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 320
     - 100
     - ``func``
   * - every port
     - its own clock
     - 4,000
     - 4,000
     - ``shift``

In ``func`` nothing outside captures ``scan_out``, so its 100 ps only keeps the chain ends short. The
resets are asynchronous, and ``test_mode`` and ``scan_en`` are constant in each mode, so none has a
budget. The partitions' own budgets inside the unit are in the specification, section Partition port
budgets. Each partition's sign-off and a flat timing run of the whole unit, with the extracted parasitics
of every level, hold them.


Hand-off views
==============

``make handoff`` builds every view from the final layouts as they stand, without running the flow again,
and collects them in ``build/handoff/`` (under ``$(BUILD)``). Each file is linked from where it is built.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - File in ``build/handoff/``
     - How it is built
   * - GDS
     - ``harderwijk.gds``
     - the top's final layout with the standard cells, the memories, the partitions' GDS and the sensor's
       GDS merged in (``make gds``, which the hand-off does not rerun)
   * - LEF
     - ``harderwijk.lef``
     - abstract of the final layout with the signal pins, the ``VDD``, ``VSS``, ``VDDA`` and ``VSSA`` pads on
       M9 and a pin on the M8 strap under each, and an M7 obstruction that leaves the free tracks open. It is
       checked against the final DEF before it is linked.
   * - Liberty
     - ``harderwijk_ss.lib``, ``harderwijk_tt.lib``, ``harderwijk_ff.lib``
     - timing model of the routed, extracted top, one corner a session, from the functional constraints
       without ``set_driving_cell``
   * - Netlists
     - ``harderwijk/harderwijk.v``, ``merge_slice/merge_slice.v``, ``assembler/assembler.v``
     - final netlist of each level, scan chains stitched, without fill, decap and tap cells
   * - Parasitics
     - ``LEVEL/LEVEL_ss.spef``, ``LEVEL/LEVEL_tt.spef``, ``LEVEL/LEVEL_ff.spef``
     - extraction of each level's final layout. The kit has one extraction rule file, so the three are one
       extraction under three names. A partition's SPEF is read under each of its instances.
   * - Constraints
     - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_shift.sdc``
     - each level's constraints by mode as read on its final layout, with the reference register of every
       port delay named, so that they read without the sign-off command's helper
   * - Partition budgets
     - ``budgets/INSTANCE_MODE.sdc``, ``budgets/budgets_MODE.csv``
     - each partition instance's port budgets in each mode, timed at the slow corner on the top's final
       layout, and the same budgets with their clock arrival and slack
   * - Model check
     - ``model_vs_flat.csv``
     - the Liberty models' port arcs against flat timing of the whole unit at each corner
   * - Sensor
     - ``thermal_sensor/thermal_sensor.lef``, ``thermal_sensor/thermal_sensor_ss.lib`` (also ``_tt`` and
       ``_ff``), ``thermal_sensor/thermal_sensor_model.v``
     - the project's views of the macro

``LEVEL`` stands for ``harderwijk``, ``merge_slice`` and ``assembler``, ``MODE`` for ``func`` and
``shift``, and ``INSTANCE`` for a partition instance. The record Hand-off views of the unit (in ``runs/``)
compares the models with flat timing, first on run 30's views and now on those of run 47.

On run 47 the models' clock-to-output arcs match flat timing without derates to within 3.1 ps on the lane
ports and 1.1 ps on the register port. On the egress ports the model is up to 4.4 ps earlier than flat
timing (``eg_last[3]`` at SS, 4.4 ps on the maximum arc and 4.2 ps on the minimum), against 2.3 ps on
run 30, so allow that much at the egress receiver. The setup and hold arcs carry the 5% derates but no
clock uncertainty. On the ports whose paths stay in the top they are exactly 21 ps (setup) and 8 ps (hold)
short of flat timing as constrained. On the lane ports, whose paths enter the slices, they are 22.0 to
23.2 ps short on setup (the most at SS) and 5.4 to 6.9 ps on hold (the least at SS). Apply your own
derates and uncertainty when you time against them. A corner's Liberty must be written alone in its
session, because with several corners loaded every arc takes the slow clock to output and hides hold
at the chip. The views are written from constraints without ``set_driving_cell``, because the timer would
otherwise count the clock port's driver into every arc. Figures that rest on the memories' abstract
models are estimates.


Open items
==========

* The top is not signed off. Its release run in 1.0 gives SIGNOFF FAIL: 29 checks pass, and only its
  four IR drop items fail, on 'tool:' rows (a run without the release bars gives SIGNOFF OPEN), with ``make check-top-ir`` standing in and passing (see Power
  and IR drop). Its setup at SS passes by 1.57 ps, and flat timing's func setup at SS by 0.5 ps.
* Flat timing on run 40 missed hold at FF by 2.09 ps on ``eg_ready[0]``, and on run 47 it passes with
  +6.0 ps, without a change made for it. The north strip's registers take the clock later than the slices'
  at FF, because the top's trunk is loaded by its wires, so this hold follows the slices' clock arrival.
  Keep your ``eg_ready`` driver's minimum delay at 0 or above.
* The unit Liberty's clock-to-output arcs of ``eg_last[3]`` read 4.4 ps earlier than flat timing at SS
  (see Views); the cause was not traced.
* The core pads stand 21.6 µm apart, and the sensor's two pads 12.1 µm from the nearest core pads. A bump
  plan with a coarser pitch needs the unit's lattice redrawn, or the chip's own top grid over the pads.
* The abstract's M7 obstruction is rebuilt as strips between the free tracks over the whole die, and its
  check finds none of the 2,437 free tracks obstructed. The unit's own M7 supply straps (a ``VDD`` and
  ``VSS`` pair from x = 1.728 to 3.136 µm and every 10.8 µm after) stand on about seven free tracks each.
  The sensor rail's four M7 straps (x = 205.7, 208.2, 255.7 and 258.2 µm, over the assembler alone from
  run 40) stand on three or four free tracks each, and the sensor's keep-out spans free tracks too. The
  abstract does not show any of these, so keep your M7 wires off those places until it obstructs them.
* The abstract's supply pins on M8 and M9 lie under the block's whole-area M8 and M9 obstructions and
  have not been tried in a chip-level router.
