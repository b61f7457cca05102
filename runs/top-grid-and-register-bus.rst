=========================================================================
Top grid, sensor rail, register bus chains and clock trim (runs 31 to 34)
=========================================================================

The top's whole sign-off run on run 30 left four classes open: setup at SS on the register bus (-24.4 ps),
the static drop on every supply net, six M4.S.2 markers in the merged GDS, and the levels item. These runs
take the first three at their causes.

Static drop
===========

The sign-off run's current files show where each partition's current enters the top's grid. In run 30
the M6-to-M7 cuts over slice 0 carried 57.8 mA at its west end (x below 50 um), 78.8 mA at its centre
(x 200 to 250 um) and 48.1 mA at its east end, and 1 to 3 mA in each 50 um between; the median cut
carried 0.004 mA. The voltage map holds a single node per partition, at its centre. The layout tool's
solver, given the same database, grid and resistances, spreads slice 0's current at 20 to 27 mA over
every 50 um:

.. code-block:: text

   sign-off solver   vias 1606 sum 0.2110 A  by x {0: 57.8, 50: 3.4, 100: 0.5, 150: 3.5, 200: 78.8, 250: 16.2, ...}
   layout tool       vias 3212 sum 0.2080 A  by x {0: 20.2, 50: 25.4, 100: 19.9, 150: 23.5, 200: 19.9, 250: 23.6, ...}

The sign-off solver also puts the assembler's whole workload power on each of its supply nets, so
``VDDA`` carried 115.6 mA where the sensor draws 1.5 mA. Both are faults of the command: the four drop
items stand in ``signoff/pending`` as 'tool:' rows, and ``make check-top-ir`` stands in. It solves the
same grid in the layout tool with each partition's current spread over its own pins at its own run's
power, the top's cells at the top's, and the sensor rails at 1.5 mA, at the kit's RC table, and holds each
net to 1.6% and each sensor rail, with the assembler's share, to 2%. It was seen to fail with a 0.5%
limit and with a missing power table.

The grid was then sized on the layout tool's solver at the floorplan, with every slice at 144.8 mW and
the assembler at 80.9 mW (the top's own cells left out):

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Core bumps
     - VDD
     - VSS
     - Sign-off solver, VDD
   * - 1.6 um, pair every 21.6 um (run 30)
     - every other pair, 132 a rail
     - 1.28%
     -
     - 7.30%
   * - 2.0 um, the layers' limit
     - every other pair
     - 1.10%
     - 1.53%
     -
   * - 2.0 um
     - every pair, 264 a rail
     - 0.69%
     - 1.14%
     - 5.53%

On the final layout of run 33, ``make check-top-ir`` (with the partitions' and the top's power from the
whole runs of this session) gives the figures in the README.

Sensor rail
===========

In run 30 the ``VDDA`` bump stood 8 um off the sensor rail's only M8 strap, and the sign-off solver fed the
net from the far end of its M9 strap, 270 um away (one resistor of 115.6 mA from y 525.2 to 253.0 um). The
rail now has two M8 straps of each net in the gap between core pairs that crosses the assembler's ``VDDA``
and ``VSSA`` pins, its M9 pair at the centre, and each bump on a crossing of its own straps. At 1.5 mA:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - VDDA
     - VSSA
   * - one M8 strap a net, M9 pair at the centre, bumps on crossings
     - 2.06%
     - 1.06%
   * - one M8 strap a net across the pins, M9 straps over the landings
     - 1.44%
     - 1.32%
   * - two M8 straps a net across the pins, M9 straps over the landings
     - 0.96%
     - 0.93%
   * - two M8 straps a net across the pins, M9 pair at the centre (kept)
     - 0.77%
     - 0.67%

Sensor straps closer than 2.4 um to a core pair made the grid generator drop that core strap without a
message: two core M8 straps over the assembler went missing, and ``VDD`` and ``VSS`` rose to 1.84% and
2.67% until the straps were centred in the gap.

DRC markers
===========

The six M4.S.2 markers at x 392.1 um lie inside the assembler (the probe of the merged GDS finds both
shapes in the assembler's cell): the memory grid's via from an M5 strap to the supply pin of the fourth
frame-phase table, where the strap stood at the table's pin edge, ended 26 nm from the router's M4 pin
stub. The assembler's own run sampled other windows. The assembler now places each memory pair with both
pin edges 1.44 um clear of the M5 strap pairs (``stream 3 memories at x 373.842 um``); its flow timing
after the change is +4.5 ps at SS and +8.2 ps hold at FF.

Register bus
============

The first change gave each target its own register in every channel that it crosses (a per-target
valid enabling the next hop's data). Global route overflowed on 1,933 gcell edges around the first
channel (tightest at 194.9, 104.9 um, 214%) and missed setup by 52.9 ps, from a hop's valid that enabled
the next hop's 32 flops across the band. The bus now runs on one request chain and one return chain with a
stage in every channel, which load every cycle; each target takes its request from, and gives its answer
to, the stage of the channel that its pins face.

Clock trim
==========

Run 31's final layout missed setup by 12.2 ps on the slices' plane B outputs (``pb_link[6]``). Extracted,
the top's registers came at 524.4 ps on average (5,416 egress registers at 518.1, 2,330 others at 539.5),
and the partitions' registers at their pins' 274 ps plus 281.4 ps, so 31 ps after the reference of the
port budgets. The taps had been balanced on estimated wires at 565 and 585 ps. The first setup round of
the ECO now takes one delay buffer out of a partition's tap for every 18 ps of lateness (six in run 32).
Flat timing of run 32 then read -1.1 ps on an egress output (``eg_data[355]``): its reference register
is one of the partitions' own, about 20 ps earlier than the top's, so the top's own ECO reads the same
output about 6 ps better. Run 33 aimed the top's ECO 10 ps past setup: the setup rounds found nothing more
to take (+5.8 ps) and flat timing read -13.8 ps on ``eg_data[287]``, so run 34 returns to run 32's 4 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Final SS setup
     - Final FF hold
     - Markers
   * - 30
     - (before)
     - -6.9 ps, 0 overflow
     - -27.5 ps
     - +8.1 ps
     - 0
   * - 31a
     - grid, sensor rail, a register per target and channel
     - -47.1 ps, 1,933 overflow
     - (stopped)
     -
     -
   * - 31
     - one request and one return chain
     - +2.8 ps, 0 overflow
     - -12.2 ps
     - +8.0 ps
     - 0
   * - 32
     - partitions' taps trimmed in the ECO
     - +2.8 ps
     - +5.4 ps
     - +8.0 ps
     - 0
   * - 33
     - the top's ECO aims 10 ps past setup
     - +2.8 ps
     - +5.8 ps
     - +8.0 ps
     - 0
   * - 34
     - the top's ECO at 4 ps again
     - +2.8 ps
     - +5.4 ps
     - +8.0 ps
     - 0

Whole sign-off runs
===================

On run 34 and the partitions' current layouts, one run a level on this machine: the merge slice and the
assembler each give SIGNOFF PASS (27 checks; the assembler's first run lost its rtl check to the memory
killer while both partitions and other jobs ran side by side, and passed when run again alone). The top:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/clk_core: 0.039892 ns (at most 0.03545), u_config_router.return_data[8]$_DFFE_PP_/CLK at 0.3031, mean 0.343; 14 of 2782 port registers over
   OPEN  ir           0 of 4 items passed
   PASS  drc          3 of 3 items passed   (499 of 2,491 windows)
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL harderwijk (not signed off): 27 passed; failed: clocks; open: ir

The first top run on run 34 failed its slack item only on the stale pending row for slack; the row was
removed with those for drc and levels, and the run repeated. ``make check-top-ir`` on run 34, with each
partition's power from its whole run (144.6 and 80.9 mW) and the top's cells at the top's:

.. code-block:: text

   top grid drop: VDD: 681.01 mW, worst 16.630 mV (2.376%) at clkbuf_leaf_104_clock_tap_north9825 at (395.9280, 524.6100) um
   top grid drop: VSS: 681.01 mW, worst 19.877 mV (2.840%) at clkbuf_leaf_73_clock_tap_north9825 at (300.9420, 524.8800) um
   top grid drop: VDDA: top 0.767% and assembler 0.377% add to 1.144%
   top grid drop: VSSA: top 0.673% and assembler 0.377% add to 1.050%

The worst nodes are the north strip's top rows. The last ``VSS`` M8 strap ends at y 505.4 um and the grid
generator stops the ``VSS`` M9 straps there too; the last ``VDD`` bump row stands at y 486 um. The strip's
upper 20 um reach their bumps through M7 alone. The floorplan figures above left the top's own cells out,
so they did not show it. Not yet fixed: an M8 pair and a bump row of each net inside the north strip are the
next change.

