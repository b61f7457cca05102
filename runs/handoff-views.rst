Hand-off views of the unit
==========================

``make handoff`` collects everything that chip integration receives for Harderwijk-PLC in one folder,
``BUILD/handoff``, from the committed files and each level's final layout. It never rebuilds a layout. The
run recorded here used commit 7c66447 on the final layouts in this machine's build folder, whose top reads
-27.46 ps of setup at SS in the model session, the figure of run 30. It ran on two cores (``CPUS=11-12
THREADS=2``), and a repeat on commit 54c716f gave the same budgets and comparison. The budgets given
below come from commit c35e741, whose script leaves the top's clock uncertainty out of the output budgets.

Views
-----

====================================================  ===========================================================
File in ``BUILD/handoff``                             Contents
====================================================  ===========================================================
``harderwijk.gds``                                    the unit with the partitions merged in, as ``make gds``
                                                      left it
``harderwijk.lef``                                    outline, signal pins, supply pins on M8 and M9,
                                                      obstructions with the free M7 tracks open
``harderwijk_ss.lib``, ``_tt.lib``, ``_ff.lib``       timing model of each corner, each written in a session
                                                      with that corner alone
``LEVEL/LEVEL.v``                                     netlist of each level, without fill, decap and tap cells
``LEVEL/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``   parasitics of each level
``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``              constraints of each mode as read on the final layout
``budgets/INSTANCE_MODE.sdc``                         port budgets of each partition instance in each mode
``budgets/budgets_MODE.csv``                          the same budgets with their clock pin arrival and slack
``thermal_sensor/``                                   the sensor's LEF, Liberty of each corner and model
``model_vs_flat.csv``                                 the timing model against flat timing, port by port
====================================================  ===========================================================

The kit has a single extraction rule file, so the three corners' parasitics of a level are one extraction
written under three names. The timing models come from the functional constraints without
``set_driving_cell``, so no arc counts the clock port's driver.

Files are hard links to where they are built. A rebuilt GDS is picked up only after ``make gds``, and the
hand-off stops if the merged GDS is missing or older than the top's final layout.

Abstract
--------

The layout tool's abstract writer keeps every bump pad of the final layout as a supply pin on M9: 132 for
``VDD``, 132 for ``VSS`` and one each for ``VDDA`` and ``VSSA``, so none had to be added. It writes no M8
shapes for them. The hand-off step adds an M8 pin of the same net under each pad, where the pad's via
stack lands on the M8 strap. The ``VDDA`` pad has no M8 strap of its own net below it, because the sensor
rail's M8 pair runs between its two pads, so its M8 pin is placed where its M9 strap crosses the ``VDDA``
M8 strap, 8.1 um south of the pad.

``flow/check_handoff_lef.py`` compares the abstract with the final DEF before it is handed off:

.. code-block:: text

   abstract check: VDD: 132 pads in the layout, abstract pins {'M8': 132, 'M9': 132}
   abstract check: VSS: 132 pads in the layout, abstract pins {'M8': 132, 'M9': 132}
   abstract check: VDDA: 1 pads in the layout, abstract pins {'M8': 1, 'M9': 1}
   abstract check: VSSA: 1 pads in the layout, abstract pins {'M8': 1, 'M9': 1}
   abstract check: signal pins by side and layer: east M4 544, north M5 1292, south M5 121, west M4 544
   abstract check: 2437 free M7 tracks, 0 obstructed
   abstract check: PASS

On the abstract as the writer left it, without the M8 pins, the same check failed with four faults, one
for each supply.

Note that the M8 and M9 obstructions cover the whole block, including the supply pins. The pins were not
tried in a chip-level router.

Partition budgets
-----------------

``flow/handoff_budgets.tcl`` times the top with the partitions' views and the top's parasitics, at SS and
in one mode a session. For every partition pin it takes the worst path through the pin. An input's
budget is the arrival at the pin, and an output's is the capture edge less the required time at the pin
without the top's clock uncertainty, which the partition's own constraints add. Both count from the
clock's arrival at the partition's clock pin (late with max delays, early with min delays). The table also gives each budget counted from the mean arrival at the partition's registers,
which is how the specification's section Partition port budgets states them.

========================  ======  ==============================  ================================
Ports (func, max)         Dir     From the registers' mean (ps)   Specification's delay (ps)
========================  ======  ==============================  ================================
slice ``pa_data``         in      288.2 to 423.1                  320
slice ``pb_data``         in      364.9 to 419.1                  390
slice ``pb_link``         out     432.4 to 472.0                  390
slice ``rel_data``        out     85.2 to 199.4                   425
slice ``cfg_wdata``       in      95.4 to 158.0                   425
assembler ``eg_data``     out     288.6 to 513.9                  425
assembler ``eg_ready``    in      220.5 to 279.9                  355
========================  ======  ==============================  ================================

Read into the slice's own final layout with its own clock, 21 ps uncertainty and 5% derates (by hand, in
a session outside the make rules), ``u_slice0_func.sdc`` times without an error or an unmatched port, with
a worst setup slack of +21.9 ps at ``pb_link[0]`` and a worst hold slack of +29.4 ps. The top gives that
pin +15.1 ps. The 6.8 ps between them was not traced. The first version of the script left the top's
uncertainty in the output budgets, and the same session then read +0.9 ps, the uncertainty counted twice.

The lane ports take more than the specification's figures, since the top's own lane paths miss setup at
SS (``pb_link`` keeps -22.5 ps at the top). The pipeline register ports use less than half of their
425 ps. In func mode 5,172 ports of the five instances get delays. 206 have no constrained path (the
scan ports, ``test_mode``, ``scan_en``, the tied ``slice_id`` and bits that nothing reads), and two paths
between different clocks, from ``scan_out`` of the slices, are tabulated but not written. In shift mode
``u_slice0/scan_out[0]`` reaches a register that captures on the falling edge, and it is tabulated but
not written either.

Timing model against flat timing
--------------------------------

``flow/flat_port_timing.tcl`` times the whole hierarchy with every level's netlist and parasitics at each
corner, from the same constraints as the model, with no input slew and the model table's 5 fF load. It
measures each input's setup and hold at the port and each output's clock to output, once as constrained
and once without derates and clock uncertainty. ``flow/compare_models.py`` looks the same figures up in
the Liberty tables and writes ``model_vs_flat.csv``. Each cell below gives the model less flat timing, in
ps, over the ports compared, first against flat timing as constrained and then, after the slash, against
flat timing without derates and uncertainty.

=====  ====================  =========================  ===========================  =========================
Ports  Figure                SS                         TT                           FF
=====  ====================  =========================  ===========================  =========================
pa\_   setup                 -22.1 / +34.6..+37.1       -21.9..-21.8 / +25.2..+26.6  -21.7 / +20.0..+21.1
pa\_   hold                  -6.6 / +37.0..+38.9        -7.0..-6.9 / +27.7..+28.9    -7.3..-7.2 / +21.9..+23.3
pa\_   clock to output, max  -34.8..-34.4 / +1.8        -25.8..-24.9 / +1.8..+2.0    -21.5..-20.2 / +1.0..+1.2
pa\_   clock to output, min  +34.9..+35.1 / -0.3..+0.5  +26.1..+26.5 / +0.0..+0.3    +21.2..+21.4 / -0.2..+0.5
pb\_   setup                 -22.1 / +31.9..+33.5       -21.9..-21.8 / +23.9..+24.3  -21.7 / +19.2..+19.7
pb\_   hold                  -6.6 / +34.2..+35.6        -7.0..-6.9 / +26.6..+26.9    -7.3..-7.2 / +21.2..+21.8
pb\_   clock to output, max  -36.2..-35.9 / +1.6..+1.7  -27.8..-26.5 / +1.5..+1.6    -23.6..-21.7 / +1.0
pb\_   clock to output, min  +35.8..+36.0 / +0.2        +27.1..+27.6 / +0.0..+0.2    +21.8..+23.1 / -0.1..+0.0
eg\_   setup                 -21.0 / +35.0..+35.3       -21.0 / +26.0..+26.2         -21.0 / +20.8..+20.9
eg\_   hold                  -8.0 / +32.0..+32.1        -8.0 / +24.5                 -8.0 / +20.2
eg\_   clock to output, max  -37.5..-34.6 / -1.7..+0.5  -28.0..-25.5 / -0.7..+0.8    -23.2..-21.1 / -0.5..+0.4
eg\_   clock to output, min  +28.8..+32.3 / -2.3..-0.1  +22.3..+24.7 / -1.5..-0.1    +18.2..+20.3 / -1.1..-0.1
reg\_  setup                 -21.0 / +7.2..+29.7        -21.0 / +5.1..+20.5          -21.0 / +3.8..+15.5
reg\_  hold                  -8.0 / +6.7..+10.8         -8.0 / +4.8..+7.6            -8.0 / +3.8..+5.8
reg\_  clock to output, max  -18.8..-16.9 / +0.1..+0.3  -12.9..-11.6 / +0.0          -9.4..-8.6 / +0.0..+0.1
reg\_  clock to output, min  +15.4..+17.0 / -0.2..-0.1  +10.9..+11.9 / -0.1          +8.1..+8.9 / -0.2..-0.1
=====  ====================  =========================  ===========================  =========================

The model's clock to output arcs match flat timing without derates to within 2.3 ps. Its setup and hold
arcs carry the 5% derates but not the clock uncertainty, so they are exactly 21 ps (setup) and 8 ps
(hold) short of flat timing on the ports whose paths stay in the top. The chip must therefore apply its
own derates to the model's delay arcs and its own uncertainty to its clocks. On the lane ports, whose
paths enter the slices, the difference moves by 0.7 to 1.4 ps from those figures, which is what the
partitions' views give away against their netlists.

The compared ports are ``pa_data[0]``, ``pa_data[511]``, ``pa_valid[0]``, ``pa_start[7]``,
``pa_credit[0]``, ``pa_link[7]``, their ``pb_`` counterparts, ``eg_ready[0]``, ``eg_ready[3]``,
``eg_data[0]``, ``eg_data[1023]``, ``eg_header[255]``, ``eg_valid[0]``, ``eg_last[3]``, ``reg_req``,
``reg_write``, ``reg_addr[0]``, ``reg_wdata[31]``, ``reg_ack``, ``reg_rdata[0]`` and ``reg_rdata[31]``.
Only the functional mode, zero input slew and a 5 fF load were compared. The scan ports, resets,
``test_mode`` and ``scan_en`` were not compared, and neither were the model's other table points. The
budgets were timed in one partition instance only, as given above. The layout tool warned that the timing
model leaves out path exceptions with ``-through`` or ``-to``, so the model may be tighter than the top's
constraints on such paths. Whether a compared port has such a path was not checked.

Run times
---------

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
netlist and parasitics (merge_slice, assembler, top)   8, 8, 4 s
whole ``make handoff`` after a change to its script    7 min 30 s
budgets and comparison after a change to their script  6 min 49 s
flat port timing, one corner (two passes)              about 2 min
partition budgets, both modes                          about 20 s
``make handoff`` with nothing changed                  4.5 s
=====================================================  ===========

Views of run 47
---------------

The views of run 47, the layouts of commit c829622, were built by ``make handoff`` in the build folder of
that commit, and this section reads its files without running it again. Each level's ``inputs.sha`` in
its hand-off folder matches its final layout and ``flow/lib/handoff.tcl``, so every netlist, parasitics
file, constraint file, model and the abstract are those of run 47. That includes the assembler's, whose
files are older than its final layout but whose layout did not change. In the model sessions the top reads
+5.03 ps of setup at SS and +8.05 ps of hold at FF. Each corner's flat port timing ended with ``PASS, 52
figures``, and ``flow/compare_models.py``, run again on the same Liberty and flat tables into a folder
outside the build, wrote a ``model_vs_flat.csv`` identical to the hand-off's.

The abstract check, run on run 47's final DEF and abstract, passes. The lattice of run 40 and later has
264 pads on each core rail, against 132 on run 30:

.. code-block:: text

   abstract check: VDD: 264 pads in the layout, abstract pins {'M8': 264, 'M9': 264}
   abstract check: VSS: 264 pads in the layout, abstract pins {'M8': 264, 'M9': 264}
   abstract check: VDDA: 1 pads in the layout, abstract pins {'M8': 1, 'M9': 1}
   abstract check: VSSA: 1 pads in the layout, abstract pins {'M8': 1, 'M9': 1}
   abstract check: signal pins by side and layer: east M4 544, north M5 1292, south M5 121, west M4 544
   abstract check: 2437 free M7 tracks, 0 obstructed
   abstract check: PASS

The table gives the model less flat timing in ps, as in the table of run 30 above: against flat timing as
constrained, and after the slash against flat timing without derates and uncertainty. The ranges were
read by hand from ``model_vs_flat.csv``, port group by port group.

=====  ====================  ===========================  ===========================  ===========================
Ports  Figure                SS                           TT                           FF
=====  ====================  ===========================  ===========================  ===========================
pa\_   setup                 -23.2..-23.1 / +29.8..+32.1  -22.5 / +22.8..+24.6         -22.1..-22.0 / +18.8..+20.5
pa\_   hold                  -5.5..-5.4 / +35.7..+38.2    -6.4..-6.2 / +26.9..+29.1    -6.9..-6.8 / +21.7..+23.8
pa\_   clock to output, max  -36.9..-35.0 / +2.6..+3.0    -27.1..-26.5 / +2.4..+2.5    -22.3..-22.2 / +1.3..+1.8
pa\_   clock to output, min  +38.0..+39.4 / +1.2..+1.8    +28.9..+29.0 / +0.8..+0.9    +23.2..+23.4 / +0.4..+0.5
pb\_   setup                 -23.2..-23.1 / +31.5..+32.1  -22.5 / +23.1..+24.1         -22.0 / +18.3..+19.6
pb\_   hold                  -5.5..-5.4 / +35.7..+36.2    -6.2 / +27.2..+28.1          -6.8 / +21.4..+22.6
pb\_   clock to output, max  -34.3..-33.5 / +2.4..+3.1    -25.6..-25.1 / +2.4..+2.5    -21.7..-20.9 / +1.4..+1.5
pb\_   clock to output, min  +36.5..+36.9 / +1.7..+1.9    +27.1..+27.7 / +0.8..+1.0    +21.8..+22.6 / +0.4..+0.5
eg\_   setup                 -21.0 / +33.1..+35.8         -21.0 / +25.0..+26.8         -21.0 / +20.4..+20.8
eg\_   hold                  -8.0 / +32.6..+33.6          -8.0 / +24.7..+25.8          -8.0 / +20.2..+21.4
eg\_   clock to output, max  -40.3..-36.5 / -4.4..+0.3    -29.4..-26.8 / -2.5..+0.5    -23.9..-22.1 / -1.8..+0.2
eg\_   clock to output, min  +28.2..+32.0 / -4.2..-0.4    +21.8..+24.5 / -2.9..-0.2    +18.0..+20.1 / -2.2..-0.1
reg\_  setup                 -21.0 / +6.1..+26.9          -21.0 / +4.2..+18.1          -21.0 / +3.0..+13.4
reg\_  hold                  -8.0 / +5.5..+7.6            -8.0 / +3.8..+5.2            -8.0 / +2.9..+3.9
reg\_  clock to output, max  -12.3..-11.4 / -1.0..-0.1    -8.3..-7.7 / -0.6..-0.1      -6.1..-5.7 / -0.5..-0.0
reg\_  clock to output, min  +9.0..+11.1 / -1.1..-0.3     +6.2..+7.5 / -0.7..-0.2      +4.6..+5.5 / -0.6..-0.1
=====  ====================  ===========================  ===========================  ===========================

As on run 30, the setup and hold arcs of the ports whose paths stay in the top are exactly 21 ps and 8 ps
short of flat timing as constrained, the clock uncertainty that the model leaves out. The largest
differences that the comparison reports at each corner (SS -40.3 and +38.2 ps, TT -29.4 and +29.1 ps, FF
-23.9 and +23.8 ps) are those derates and that uncertainty. The differences that are not are these:

* The clock-to-output arcs of ``eg_last[3]`` are earlier in the model than in flat timing without derates,
  by 4.4 ps (maximum) and 4.2 ps (minimum) at SS, 2.5 and 2.9 ps at TT and 1.8 and 2.2 ps at FF. On run 30
  no clock-to-output arc was off by more than 2.3 ps. The next is ``eg_header[255]`` at 2.1 ps (SS,
  minimum). The cause was not traced.
* On the lane ports the model's setup lies 1.0 to 2.2 ps and its hold 1.1 to 2.6 ps off the uncertainty,
  the most at SS, against 0.7 to 1.4 ps on run 30. These paths enter the slices, so the difference is what
  the merge slice's views give away against its netlist, and that has grown since run 30.
* The lane ports' clock-to-output arcs are up to 3.1 ps later in the model (``pb_credit[7]``, SS), and the
  register port's within 1.1 ps.

The ports compared are ``pa_data[0]``, ``pa_data[511]``, ``pa_valid[0]``, ``pa_start[7]``,
``pa_credit[0]``, ``pa_link[7]``, ``pb_data[0]``, ``pb_data[511]``, ``pb_valid[7]``, ``pb_start[0]``,
``pb_credit[7]``, ``pb_link[0]``, ``eg_ready[0]``, ``eg_ready[3]``, ``eg_data[0]``, ``eg_data[1023]``,
``eg_header[255]``, ``eg_valid[0]``, ``eg_last[3]``, ``reg_req``, ``reg_write``, ``reg_addr[0]``,
``reg_wdata[31]``, ``reg_ack``, ``reg_rdata[0]`` and ``reg_rdata[31]``, 52 figures a corner. Only the
functional mode, zero input slew and a 5 fF load were compared. The scan ports, resets, ``test_mode``,
``scan_en``, the shift mode and the model's other table points were not. Each corner's model session warns
again that the model leaves out path exceptions with ``-through`` or ``-to``, and whether a compared port
has such a path was not checked. The partition budgets of run 47 were built by the same ``make handoff``
but were not read for this record. Flat port timing took 43 to 51 s a corner and each corner's model
about 4 s.
