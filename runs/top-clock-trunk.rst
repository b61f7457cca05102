Top clock trunk
===============

Run 29 (commit 18e23f8) replaced the top's single clock tree with a trunk on the die's centre line and one
tree below each tap. It took the top's global route from -40.4 ps to -2.4 ps and the routed
layout after the timing ECO from -46.3 ps to -23.0 ps at the slow corner. The partitions were those of
commit b1c3d3e throughout. Figures are the flow's own at the slow corner, in ps.

Cause
-----

The tree builder, given the whole of ``clk_core``, built one tree over the die with paths of 14 to 27
levels and a mean arrival of 820 ps at the top's registers. The south strip's registers, 10 um from the
clock port, were reached by way of the die's west edge, and chains of single buffers padded every branch
to the latest one. The worst path of run 27 at global route shows the cost:

=====================================================  ==========
``pb_data[106]`` to ``u_slice0/pb_data[106]``          ps
=====================================================  ==========
input budget counts from (a register's clock, late)    839.1
external delay                                         355.0
port buffer and two hold buffers                       83.2
capture clock at ``u_slice0/clk_core`` (early)         490.4
clock reconvergence pessimism removed                  0.0
slack                                                  -40.2
=====================================================  ==========

A port's budget counts from the clock arrival at a register near the mean, and the timer removes no
pessimism for the part of the tree that this register and the partition pin share. With 5% derates, both
clock paths at their full length cost about 5% of 839 ps plus 5% of 490 ps on every port path. The same
figure reappeared at sign-off (-49.8 ps on the same class of path).

Change
------

``flow/harderwijk/clock.tcl`` now builds a trunk of BUFx24 buffers up the centre line from the clock
port, with a stop in the south strip, in each channel and in the north strip. Each stop drives a tap for
the registers nearest it and a tap for each partition whose clock pin faces it. The tree builder builds
the trees behind the clock gates and the sensor clock's multiplexer first, then the trees below the
taps, each named by ``-clk_nets``. Every tap then gets 18 ps delay buffers until the mean arrival at its
registers (for a partition, the pin's arrival plus the mean that its views give) meets the latest tap's.

Runs on the way
---------------

The first trunk named the gated nets in the same call as the taps and left the sensor clock's
multiplexer out. Its clock stage read -122.2 ps, and the global route stage's setup repair was taken back
(RSZ-9930) after its own hold passes had inserted over 7,000 buffers at the north strip's registers. Each
of these changes left that repair as it was: keeping the repairs off the trunk, the clock gates, the
clock nets or every clock cell, ``-skip_cell_moves``, ``-skip_placing_again`` and ``-skip_last_gasp``.
The repair without buffering reached -109.7 ps, and its worst path started at the sensor controller,
whose clock came from the multiplexer through one net of 57 loads with an 830 ps edge: the tree
builder leaves a net behind a cell that is not a buffer alone unless it is named. With that net named in
the first call, together with the clock gates' nets, the clock stage read -84.1 ps and the global route
stage -2.4 ps.

The gated nets built in the same call as the taps had not been balanced against the rest of the north
strip: that tree's registers spread from 512 to 696 ps. Building them first let the north tap's tree
take in their delay (204 to 213 ps below the tap).

Results
-------

=====================  ======================  ======================
Stage                  Run 27 (single tree)    Run 29 (trunk)
=====================  ======================  ======================
mean clock arrival     820.6                   565.0
clock tree, repair     -129.7 / -28,295        -84.1 / -9,653
global route           -40.4 / -6,722          -2.4 / -2.4
detailed route         -82.0 / -4,695          -9.9 / -15.0
timing ECO, SS         -46.3 / -7,657          -23.0 / -124.4
timing ECO, FF / TT    +104.3 / +54.6          +119.5 / +70.0
hold (FF)              +8.0                    +8.1
router markers         0                       0
cells                  51,767                  50,199
=====================  ======================  ======================

Port paths at global route, with the same setup repair restricted to sizing on both trees, so that the
trees and not the repair make the difference:

=====================================================  ===========  ===========
Paths                                                  Run 27 tree  Trunk
=====================================================  ===========  ===========
``pb_data`` to the slices                              -56.1        +0.4
``pa_data`` to the slices                              -12.3        +56.5
``pb_credit``, ``pb_link`` out                         -15.9        -6.5
``eg_ready`` in                                        -56.2        -4.8
egress outputs                                         +1.3         +17.5
=====================================================  ===========  ===========

After the ECO the worst paths at the slow corner are the register bus's hops between channels
(``u_config_router.cfg_addr[30]``, ``response_data``) and ``pb_link[6]``, each within 17 ps with the
final extraction read in a session of its own.

Flat timing of run 29
---------------------

``make flat-timing`` on run 29 read setup at SS in func mode at -18.7 ps (run 27: -84.9 ps) and hold at FF
at +7.5 ps (run 27: -10.5 ps), but the shift mode missed the removal check of the sensor reset
synchronizer by 215.6 ps at SS and 146.9 ps at FF::

    Startpoint: sensor_reset_source_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_sensor_reset.meta$_DFF_PN0_ (removal check against rising-edge clock clk_core)

In the shift mode the sensor flops take ``clk_core`` through the sensor clock's multiplexer and its tree,
which the tap balance does not count. The single tree had balanced them through the multiplexer with the
rest. A tap of its own for the multiplexer's ``clk_core`` input, delayed like the others, was tried; with
it the global route stage's setup repair was taken back again (RSZ-9930, -277.2 ps), so it was dropped.

Run 30 (commit 61e3627) delays the release into the synchronizer instead, in the global route stage. The
functional constraints leave the removal check out, so the stage times it against the divided clock, whose
path through the divider flop comes about 100 ps later than the shift mode's, and inserts buffers until
it is met (26 buffers, +8.4 ps). The recovery check of the same release keeps over 1 ns.

=====================  ======================  ======================
Stage                  Run 29                  Run 30
=====================  ======================  ======================
global route           -2.4 / -2.4             -6.9 / -50.0
detailed route         -9.9 / -15.0            -25.8 / -433.9
timing ECO, SS         -23.0 / -124.4          -27.5 / -140.8
timing ECO, FF / TT    +119.5 / +70.0          +121.2 / +70.0
hold (FF)              +8.1                    +8.1
router markers         0                       0
cells                  50,199                  50,967
=====================  ======================  ======================

Flat timing of run 30, with every level's final netlist and extraction:

=======  ======  ===============  ============  ===============================================
Mode     Corner  Setup            Hold          Worst path
=======  ======  ===============  ============  ===============================================
func     slow    -27.5            +16.4         ``u_config_router.return_data[126]`` to
                                                ``response_data[30]``
func     fast    +95.0            +8.1
shift    slow    +3,272.3         +14.8
shift    fast    +3,743.4         +4.4
=======  ======  ===============  ============  ===============================================

``make project-checks`` passes on run 30: scan shift through all 16 chains at each level, the sensor
keep-out wires at both levels, the free M7 tracks (none of 46,508 signal shapes on a free track) and the
sensor rail's drop (0.377% on each rail).

The global route stage's setup repair is taken back in some runs of the same design with small changes
around it, as in runs 24, 26 and 28. In the runs of this record it was taken back whenever the sensor
clock's multiplexer lost its tree, and once with the multiplexer's own tap; its hold passes then found
over 2,000 hold misses at the north strip's queue registers. The cause inside the repair was not found.

Whole sign-off run on run 30
----------------------------

The sign-off command ran whole on run 30's layout (the merged GDS written by ``make gds``), from a working
tree of commit 598aa7c with the pending rows of that commit, on three threads, with ``--record``, in 134
minutes, 45 of them in the drc deck on the merged GDS::

    SIGNOFF FAIL harderwijk (not signed off): 22 passed; failed: clocks, constrained; open: crossings, ir,
    drc, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

=============  ==============================================================================================
Item           Report line
=============  ==============================================================================================
slack          setup/func/SS -24.4 ps, ``u_register_port.request_wdata[3]`` to
               ``u_config_router.stage_wdata[35]``, 9 of 10,439 endpoints miss, 97.7 ps in all; the other 44
               items pass, hold in both modes at every corner among them (run 27: -49.8 ps, 660 endpoints)
clocks         every item passes (16 of 17); the 17th failed only on the stale pending row, now removed
               (run 27: port skew 49.1 ps at SS)
constrained    every item passes (19 of 20); the 20th failed only on the stale pending row, now removed
crossings      ``u_register_port.held_wdata[30]`` (clk_reg) to ``scan_out[1]``: the stitching by location now
               ends chain 1 on a register-port flop. An ``other`` entry for ``held_wdata`` to ``scan_out``
               was added; one that also named the port's other words failed on those, and with the narrow
               one ``signoff run --only crossings`` passes every item (58 s)
ir             drop/VDD 3.63% and drop/VSS 3.38% at the assembler's centre; drop/VDDA 2218% and drop/VSSA
               59.1% (see below)
lvs            7 of 7 pass on the merged GDS
drc            rule M4.S.2 (M4 spacing 40 nm): 6 markers at x 392.1 µm, y 248.5 to 257.7 µm in the merged GDS,
               in 499 of the die's 2,491 windows; not traced in this session
levels         merge_slice: no run of its own has judged this GDS on this machine; the assembler's passes
=============  ==============================================================================================

Passed besides: lock, size, structure, equiv, design, placement, rtl, electrical, parasitics, corners,
routing, bench, grid, coverage, macros, power (102.8 mW, see below), exceptions, sdc, gatesim (22 of 22),
mutants and goals.

This machine holds no record of the merge slice's whole runs, which ran in an earlier session, so the
command counted each slice with no power of its own (its note: "the power of merge_slice is only what
Liberty and power.macro_mw state, if anything, so power and IR drop are estimates") and the assembler with
the 80.91 mW of its third run. The VDD and VSS figures therefore leave out the slices' 579 mW that run 27's
whole run fed at the slices' centres (7.23% there). The command also feeds the assembler's whole 80.91 mW
through its VDDA and VSSA pins: the VDDA current reaches 115.6 mA on the M9 strap, where the sensor draws
1.5 mA, and that gives the 15.5 V and 414 mV drops. The assembler's own run and the project's sensor rail
check read 0.377% on each rail inside the assembler; the top's VDDA and VSSA straps from the bumps to the
assembler's pins were not checked by any other means.

The run wrote its 22 figures to ``runs/signoff.csv``, among them 102.8 mW of power, which leaves out the
slices (run 27's whole run: 602.2 mW). A later whole run that finds the merge slice's own runs will read
the power far above this row.
