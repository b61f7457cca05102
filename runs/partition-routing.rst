Partitions through routing
==========================

Runs 2 to 7 took both partitions from the clock tree to a routed, filled and extracted database with
timing views (commits 1bb444d and fe577af). Figures are at the slow corner from the flow's own timing, in
ps, with the setup uncertainty and derates in.

Clock tree
----------

The clock pin moved to the middle of the edge that faces the assembler, and the memories' clock pins
were taken off the tree before it was built and hung on the register tree afterwards. Buffers were
compared on the placed slice:

==============================================  ===========  =====  ========================
Tree (merge_slice)                              Latency      Skew   Worst gate early by
==============================================  ===========  =====  ========================
kit buffers (x8, x12f, x16f), cloned gates      374 to 402   28     136
BUFx12f LVT, BUFx24 LVT root, cloned gates      316 to 336   20     160
every clock gate as a leaf                      535 to 1999  1463   rejected
==============================================  ===========  =====  ========================

The BUFx12f tree was kept. Cloned clock gates were later found to leave the equivalence check without
an answer on the clock stage's netlist, which the README lists as open.

Memory pins off the track grid
------------------------------

The first detailed route stopped at once with DRT-0073: 856 memory pins were off the M4 tracks, because
the memories were placed on the 0.27 um row grid. Memories are now placed on a 2.16 um grid, which is a
multiple of both the row height and the M4 pitch. Partition side pins are on M4 only.

The next route left 2 markers in the slice (M4 spacing at ``rd_out[0]`` of two abutted memories) and 28
in the assembler (M5 spacing between each sensor pin and the sensor's own M5 obstruction). One grid step
now separates stacked memories, and the sensor LEF keeps 0.096 um between its pins and its obstruction.
The sensor is moved along x to the nearest place where no pin faces an M5 strap pair.

Clock nets routed as signals
----------------------------

With the RTL of fe577af the slice's clock latency rose from 335 ps at the tree to 475 ps at global
route. The nets behind the clock gates had been routed as signal nets on M2 and M3 (262 ps slew at the
plane gate's output). Every net of the clock network, gated ones too, is now held to M5 and M6.

=============  ====================================  ===============
Clock layers   Register latency at tree (p5/p50/p95)  At global route
=============  ====================================  ===============
M4 to M6       328 / 331 / 336                        356 / 365 / 395
M5 to M6       332 / 336 / 342                        349 / 362 / 388
=============  ====================================  ===============

The hold slack then moved with the clock wires after detailed routing (-25.4 ps), so timing is repaired
again on the extracted wires after the route, at both corners.

Result
------

=============  =============================  ========  ===  =====  ========  ===  =======
Level          Global route WNS / TNS / hold  Final WNS TNS  Hold   Overflow  DRC  Antenna
=============  =============================  ========  ===  =====  ========  ===  =======
merge_slice    -32.8 / -435 / -7.8            +1.2      0    +5.1   0         0    0
assembler      -3.8 / -33 / +2.5              +0.4      0    +5.4   0         0    0
=============  =============================  ========  ===  =====  ========  ===  =======

Timing views, one corner per session, from extracted wires and constraints without a driving cell:

=============  ==================  ==================  ==================
Level          SS setup / hold     TT setup / hold     FF setup / hold
=============  ==================  ==================  ==================
merge_slice    +1.6 / +14.6        +85.3 / +10.1       +122.6 / +2.6
assembler      +15.4 / +20.4       +86.2 / +14.8       +126.3 / -1.1
=============  ==================  ==================  ==================

The assembler's fast-corner hold reads -1.1 ps in its own session against +5.4 ps in the flow's
two-corner session, which extracts once for both corners. This is open. Synthesis to views took about
8 minutes for the slice and 5 for the assembler on four threads. No sign-off run was made on these
databases in this round.
