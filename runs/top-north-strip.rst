North strip columns, register blocks and the top's first clean route
====================================================================

Runs 23 to 27 took the top from the forced route of run 22 (207 overflow, 2,727 router markers, all in
the north strip) to a detailed route without markers (commits 94861f2 and f0d767e). The partitions were
those of commit b1c3d3e throughout. Figures are the flow's own at the slow corner, in ps.

Cause of the north strip markers
--------------------------------

The markers of run 22 stood in two columns, x 425 to 450 µm and x 25 to 50 µm, over the whole height of
the strip, and the global route's horizontal congestion sat on the same columns. Counting, for each x, the
nets of the strip whose pins lie on both sides of it gave 868 crossings at x = 444 µm, against about 460
in the middle of each stream. The placement showed why: 309 of the 321 flops of the fourth queue entry of
stream 3 stood between x 440 and 460 µm, and 222 of stream 0's at x under 20 µm. Each of those flops has
its multiplexer input and its output in its bit's column, up to 100 µm away, so every such bit crossed
the strip's end. The third entry and the other two streams were spread evenly. The entries stand in
fences that cover the strip, and the placer had pushed the least connected flops to the fences' outer
ends, where the strips had room.

The floorplan now fixes the four entries of each bit in one column under the bit's port, six bits to a
column in streams 0 and 3 and nine in streams 1 and 2, whose ports are packed into 56 µm beside the
slice field. The columns are freed once the chains are stitched. The crossings after placement fell
from 830 to 347 at the worst x.

Runs
----

=====  ===========================================================  =================  =====  ========  ======
Run    Change                                                       WNS / TNS          Hold   Overflow  Cells
=====  ===========================================================  =================  =====  ========  ======
23     egress queue entries fixed in bit columns                    -144.0 / -4,951    +0.8   0         46,788
24     register-bus, time and reset stages in blocks beside their   stopped in repair
       partitions, eg_ready driver in its fence, test_mode buffered
25     the fixed flops kept from resizing                           stopped in placement
26     the fixed flops freed after stitching                        -284.2 / -57,717   +0.8   0         50,022
27     no setup check on scan inputs in func mode, egress reset     -40.4 / -6,722     +0.8   0         48,933
       stages halfway up the die
28     scan_out's setup not timed in func mode (withdrawn)          -296.9 / -53,395   +0.8   0         48,441
=====  ===========================================================  =================  =====  ========  ======

Run 23 removed the overflow, and its worst paths were the register bus: each target's stages stood at
a channel's west end, 180 µm from the ``cfg_`` pins at x 180 to 204 µm, and the driver of ``eg_ready``,
split off its stream's fence by the gate copying, stood at the die's east edge, 160 µm from its flop.
Run 24 placed those registers in blocks; its global route stage's setup repair then read -1,474 ps of
hold at ``eg_data[390]`` in its own hold pass and inserted thousands of buffers, and the run was stopped.
A repeat of the same steps with ``repair_timing -skip_last_gasp`` read -45.9 ps there, which points to
the repair's last steps rather than to the layout; the cause was not found. Run 25 marked the fixed flops as not to be touched,
which stopped the scan stitching (ODB-0370); run 26 freed them after stitching instead. Its global route
repair was taken back (RSZ-9930, "it cost hold slack"), and its clock stage repair took few steps
(RSZ-9960), since two outliers looked out of reach: the egress streams' second reset stages, placed in the
north strip 500 µm from their driver (-805 ps), and the top's own scan links in func mode (-1,055 ps
after routing, from ``u_slice0/scan_out[1]`` to a register-port flop's scan input). Run 27 moved the reset
stages to the channel nearest halfway and set setup to every scan input false in func mode, where
``scan_en`` is held 0 as the bench asserts; hold there stays timed for the shift paths' repair.

Run 26 was also the top's first detailed route without markers, and run 27 routed clean again:

=====================  ===================  ==================  ======  =======
Stage (run 27)         Setup SS             Setup FF / TT       Hold    Markers
=====================  ===================  ==================  ======  =======
global route           -40.4 / -6,722       -                   +0.8    -
detailed route         -82.0 / -4,695       -                   +1.0    0
timing ECO, final      -46.3 / -7,657       +104.3 / +54.6      +8.0    0
=====================  ===================  ==================  ======  =======

The ECO resizes only, so the register bus's hops of 200 to 290 µm stay near -45 ps; run 27's worst
remaining paths at SS after the ECO were:

====================================================================  ===============  =========
Start to end                                                          Worst slack      Endpoints
====================================================================  ===============  =========
``u_slice*/pb_link``, ``pb_credit`` to the ports                      -49.4            16
``u_config_router.return_data`` to ``response_data``                  -44.2            21
``u_config_router.stage_wdata`` to ``cfg_wdata``                      -41.8            8
``pb_data`` to ``u_slice*/pb_data``                                   -38.9            198
``u_time_base.time_now`` to ``time_stage``                            -34.6            2
``eg_ready`` to the ready copies                                      -32.1            27
``pa_data`` to ``u_slice*/pa_data``                                   -29.8            12
====================================================================  ===============  =========

The plane B lanes carry hold buffers that the partitions' models ask for at the fast corner (a hold time
of 128 ps at ``u_slice3/pb_data``), and those buffers cost 59 ps at SS. No fix was tried for these.

Flat timing
-----------

``make flat-timing`` ran on run 27's layout, with the top's final netlist, each partition's final netlist
and every level's extracted parasitics:

=======  ======  ===============  ============  ================================================
Mode     Corner  Setup            Hold          Worst path
=======  ======  ===============  ============  ================================================
func     slow    -84.9            -5.6          ``pb_data[362]`` to a slice 2 lane register
func     fast    +95.0            -10.5         ``front_entry`` to ``eg_data[452]`` (hold)
shift    slow    +3,353.0         -5.9          ``front_entry`` to ``eg_data[452]`` (hold)
=======  ======  ===============  ============  ================================================

The shift figures are from after commit e4e8b42, whose two hold exceptions (clk_reg into functional
inputs that ``scan_en`` keeps from capturing, and the clk_reg chain's end at ``scan_out``) took the shift
mode's hold from -585.1 ps. Flat timing reads the port paths 30 to 45 ps worse than the top's own timing
with the partitions' models, because every port budget there counts from the mean arrival over the
partitions' registers too.

Whole sign-off run on run 27
----------------------------

The sign-off command ran whole on run 27's layout, from commit e4e8b42, on three threads, with
``--record``, in 78 minutes::

    SIGNOFF FAIL harderwijk (not signed off): 18 passed; failed: structure, routing, clocks, electrical,
    constrained, record; open: crossings, ir, drc, lvs, slack, levels; not applicable: frozen, antenna,
    rebuilt, faults

=============  ==============================================================================================
Item           Report line
=============  ==============================================================================================
structure      only ``pending/*``: nothing fails under the row ``harderwijk:structure`` (also routing,
               electrical and record: those rows are removed)
slack          setup/func/SS -49.8 ps, ``pb_data[362]`` to ``u_slice2/pb_data[106]``, 660 of 10,352
               endpoints miss; hold met in both modes at every corner
clocks         port_skew/func/SS 49.1 ps (at most 35.45), ``u_top_registers.scratch[8]`` at 759.7 against a
               mean of 710.6 ps, 11 of 2,782 port registers over (also TT 43.6, FF 39.6 ps)
constrained    no bound on the paths from clk_core to ``u_register_port.reg_rdata[3]``'s scan input; 51
               ports timed for setup with hold cut (``reg_addr[0]`` and the rest of the register port)
crossings      the ``other`` entry for the register port's words matches no crossing
ir             drop/VDD 7.23% (50.6 mV at ``u_slice0``, 234.0, 457.1 µm), drop/VSS 7.35% (at ``u_slice3``)
lvs, drc       gds/cells: assembler and merge_slice are not drawn as in their libraries
levels         assembler: no run of its own has judged this GDS (merge_slice passes)
=============  ==============================================================================================

Passed: lock, size, equiv, rtl, placement, design, grid, parasitics, corners, power (602.2 mW, each
slice with the 144.8 mW of its own run, the assembler by estimate), macros, coverage, bench, exceptions,
sdc, gatesim (22 of 22), mutants and goals. The drc deck found no marker in the rules that stock blocks keep,
on 499 of the die's 2,491 windows.

Commit 24c75fd answered constrained, crossings, lvs and drc: the shift period as the bound of the scan
links into the clk_reg flops, a shift hold exception that starts at clk_reg registers, the stale crossing
entry removed, and the merged GDS named for the layout checks. It also took scan_out's setup out of the
func mode, for the clock item. With that, run 28's global route repair was taken back (RSZ-9930, "it cost
hold slack") and left -296.9 ps, so the scan_out change was withdrawn; without it the flow gives run 27's
figures again exactly (global route -40.4 ps, -46.3 ps after the ECO). The clock item stays open. None
of the rest was seen in a whole run. Two further checks ran on the same layout: ``signoff run --only lvs``
on the merged GDS passes every lvs item (7 of 8, the eighth being the pending row itself), and CI's early
check on commit 0a6273f found ``scan_out[1]``, the end of the clk_reg chain, with its hold cut by the new
shift exception. Commit 8289ed5 counts every scan_out's hold from clk_reg's mean arrival instead; the
early check then passes constrained 19 of 19, and the shift mode's flat hold stays at -5.9 ps. The voltage map puts each slice's current on
a single node at the slice's centre; the top's own drop elsewhere is 3.3 to 4.7%, so the grid misses
the limit either way.

Not checked in these runs
-------------------------

The clock stage experiments with other buffer lists and distances (mean arrival 584 to 821 ps against
820) left the partitions' registers up to 40 ps after the top's, so none was taken into the flow; the
tree's 820 ps of latency costs about 40 ps of derate on paths between distant registers.
