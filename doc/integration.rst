=================================
Harderwijk-PLC integration notes
=================================

Harderwijk-PLC is delivered as one hard macro, ``harderwijk``, built from four ``merge_slice``
partitions, one ``assembler`` partition and the top. These notes give what you need to place it in the
chip. The ports and registers are in the
interface description.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_core``
     - the chip's core tree, at the ``clk_core`` pin
     - 0.709 ns
     - the fabric receivers and the egress receiver must be on the same tree
   * - ``clk_reg``
     - the host's register clock, at the ``clk_reg`` pin
     - 10 ns
     - asynchronous to ``clk_core``
   * - ``clk_sensor``
     - generated inside from ``clk_core`` / 28
     - 19.852 ns
     - not a port

The port budgets (285 ps for plane A, 355 ps for plane B, 320 ps for egress, 4 ns for the register port)
count from ``clk_core`` and ``clk_reg`` at the unit's pins. The Liberty views carry the unit's clock
insertion delay, so balance the chip's tree with them. In scan shift every clock, ``clk_core`` included,
runs at 10 ns, and ``test_mode`` and ``scan_en`` are held at 1. Both are held at 0 in functional mode.
Change ``test_mode`` only while ``rst_core_n`` is low, because it switches the sensor clock through a
multiplexer that is not glitch-free.


Resets
======

Both resets are active low, may assert at any time and are released inside through two-flop
synchronizers, so you need not release them in step with a clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 2.8 ns (4 ``clk_core`` cycles)
     - resets all core logic, and the lanes' ``pa_link`` and ``pb_link`` rise again about 263 cycles
       after the release
   * - ``rst_reg_n``
     - 20 ns (2 ``clk_reg`` cycles)
     - resets the host side of the register port and abandons an open handshake

The reasons for these lengths are in the specification, section Resets. The egress receiver must take
the same core reset as the unit, because a reset abandons a cell in progress. The fabric must zero its
credits for a lane whenever that lane's link is low.


Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools. ``make views`` writes each
partition's abstract and its Liberty for each corner (``build/merge_slice/views/`` and
``build/assembler/views/``), which the top's build reads. The top's views, listed below, are written the
same way from the routed and signed-off top, and they go to you.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - How it is built
   * - GDS
     - ``harderwijk.gds``
     - streamed out from the final layout, with the standard cells, the SRAM macros, the partitions'
       GDS and the sensor's GDS merged in
   * - LEF
     - ``harderwijk.lef``
     - abstract of the final layout, with the pins, the M7 obstruction that leaves the chip's tracks
       free, and the supply pins as pads on the M9 straps
   * - Liberty
     - ``harderwijk_ss.lib``, ``harderwijk_tt.lib``, ``harderwijk_ff.lib``
     - timing models written from the routed, extracted top, one corner per session, from an SDC without
       driving cells (SS 0.63 V 100 °C, TT 0.7 V 25 °C, FF 0.77 V 0 °C)
   * - Netlist
     - ``harderwijk.v`` with ``merge_slice.v`` and ``assembler.v``
     - final netlists of the three levels, scan chains stitched
   * - SPEF
     - one file per level and corner
     - extracted from the final layouts, a partition's SPEF read under each of its instances
   * - SDC
     - ``harderwijk_func.sdc``, ``harderwijk_shift.sdc``
     - the top's constraints by mode, with the port budgets above

A corner's Liberty must be written alone in its session, because with several corners loaded every view
takes the slow clock-to-output and hides hold at the chip. The views are written from an SDC without
``set_driving_cell``, because the tools would otherwise count the clock port's driver into every arc.
Figures that rest on the SRAMs' abstract models are estimates.


Thermal sensor
==============

The ``thermal_sensor`` macro (30 × 20 µm) sits at the centre of the unit, inside the assembler. Its LEF
and Liberty (SS, TT and FF) are written by the project from the analog team's figures. Its outputs are
valid 1.2 ns after its clock, its inputs need 0.8 ns setup and 0.2 ns hold, and it draws 1.5 mA from
``VDDA`` and ``VSSA`` at 0.7 V. The unit reads it through the ``SENSOR_CTRL`` and ``SENSOR_RESULT``
registers.

The sensor's rails must come from two dedicated bumps, one for ``VDDA`` and one for ``VSSA``, which the
unit connects through their own M8 and M9 straps down to the assembler's ``VDDA`` and ``VSSA`` pins.
Place those two bumps over the ``VDDA`` and ``VSSA`` pads that the LEF shows on their M9 pair beside the
unit's centre, and join nothing else to them. The static IR drop on the sensor rail is held to 2.0% in total, 1.6% in the
top and 0.4% inside the assembler.

No signal may cross the sensor or its 5 µm halo below M8. The unit's abstract therefore obstructs M7
completely over that 40 × 30 µm area, which interrupts the chip's free M7 tracks there (see below).


Power
=====

The unit's grid runs on M8 and M9 straps (1.6 µm wide, 21.6 µm pitch) from a bump array over the unit,
and reaches the partitions' M6 power pins through M7 straps at a 10.8 µm pitch. The LEF's ``VDD`` and
``VSS`` pins are pads of 16 µm on the M9 straps, on a 43.2 µm lattice for each rail, ``VSS`` half a pitch
above ``VDD`` and one strap pair east (132 pads each). The unit's IR figures assume a bump on every pad,
so place the core bumps over them, or run the drop again with the chip's own bump plan. The static IR
limit of 3% on the core rails is shared between the levels, 1.6% in the top and 1.4% in each partition.
For the analysis the SRAMs count 6 mW per ``fakeram_256x128``, 4 mW per ``fakeram_256x64`` and 2 mW per
smaller macro, 264 mW in all. Over the unit, M8 and M9 belong to its grid.


Routing over the unit
=====================

The partitions route up to M6 and the top up to M7. On M7 the top keeps every third track free for the
chip's buses, so you may route vertical M7 wires across the unit on those tracks. The track pitch is
64 nm, so the free tracks lie 192 nm apart, and the LEF's M7 obstruction leaves exactly them open,
except over the sensor and its halo. Put no via down from a free track inside the unit's outline.


Budgets
=======

The top's ports are budgeted against the chip as follows, and you must meet the other half of each path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``pa_``
     - ``clk_core``
     - 285 ps
   * - ``pb_``
     - ``clk_core``
     - 355 ps
   * - ``eg_``
     - ``clk_core``
     - 320 ps
   * - ``reg_``
     - ``clk_reg``
     - 4 ns
   * - every port in shift
     - 10 ns
     - 4 ns

The drivers are taken as ``BUFx4_ASAP7_75t_R`` and the loads as 5 fF. The partition budgets inside the
unit are in the specification, section Partition port budgets. They are held by each partition's own
sign-off and by a flat timing run of the whole unit with extracted parasitics of every level.
