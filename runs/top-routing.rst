Outline, pin plan and the top's first routes
============================================

Runs 9 to 15 derived the outline again, placed every level's pins from one plan, rebuilt both partitions
and took the top through global routing to a forced detailed route (commits d51417f and 2873ac2).
Figures are the flow's own at the slow corner, with the fast corner loaded for hold, in ps.

Outline and pin plan
--------------------

The die was 460 um wide for slices of 46,890 um2, an aspect of 1.217, and the partitions' pins were
placed by ``place_pins``, so no net between partitions ran straight. With the late store at ``LANES`` x 12
a slice needs 42,842 um2 at 62% and the assembler 32,100 um2. The die is now 468.0 x 518.9 um (aspect
1.109, slices 95.04 um high, assembler 71.28 um), and the floorplan check passes at all three levels.

``flow/lib/pins.tcl`` holds one pin plan that every level reads. Pin slots lie on the M5 tracks, each beside
one of the two usable M7 tracks in three, away from the top's M7 strap pairs, the sensor rail straps and
the partitions' M5 strap pairs. Each slice's release pins face the assembler's matching pins, egress
stream *s* leaves north in quarter *s*, and lanes enter at their slice's height. M7 tracks counted at the
floorplan:

=============  ===============  ================
Band           Usable tracks    Nets that cross
=============  ===============  ================
u_slice0       3,997            1,292 (32%)
u_slice1       3,997            1,344 (34%)
u_assembler    3,645            90 (2%)
u_slice2       3,997            134 (3%)
u_slice3       3,997            165 (4%)
=============  ===============  ================

At 484 um the slice missed by 47 ps, because its register-bus return registers stood 79 um from their
pins. With the register bus at the west end of the pin field, a placement blockage 4.32 um deep under
the field and the width at 468 um, both partitions are clean:

=============  ===========  ======================  ================  ================  ================  ========  ===
Level          Global       Final WNS / TNS / hold  SS setup / hold   TT setup / hold   FF setup / hold   Overflow  DRC
               route WNS
=============  ===========  ======================  ================  ================  ================  ========  ===
merge_slice    +3.4         +0.4 / 0 / +5.5         +0.6 / +29.7      +80.0 / +17.0     +119.8 / +5.5     0         0
assembler                   +0.3 / 0 / +7.4         +3.2 / +22.5      +79.1 / +16.0     +113.0 / +3.3     0         0
=============  ===========  ======================  ================  ================  ================  ========  ===

The view columns come from one session per corner. A later sign-off slack check on the same merge slice
read -7.1 ps at SS (24 endpoints, worst ``cfg_wdata[0]`` to ``u_registers.request_data[0]``), so the flow's
two-corner session reads about 7 ps too well. This is open.

Top placement
-------------

Fences for the top's registers (egress in the north strip under its quarter, the south strip's logic,
the release and loss registers in the channels) first made things worse: the scan flop swap dropped each
flop from its fence, the egress gates outside the fences were pushed out of the north strip, and the
egress queues (3,350 um2) did not fit a 10.26 um strip. The swap now keeps fence membership, fan-in cones
of the egress registers are fenced with them, the north strip is 14.04 um, and fences in the channels
were removed (overflow 95,458 to 4).

One select of each egress queue drove 1,284 multiplexers through a chain of buffers (400 ps). The RTL now
keeps 16 copies of the queue's ready and valid registers. The flow no longer repairs setup on scan shift
paths, which run at 10 ns.

=====  ===================================  ===============  ========  ===============================
Run    Change                               Global route     Overflow  Detailed route
                                            WNS / TNS / hold
=====  ===================================  ===============  ========  ===============================
11     egress select copies                 -59.5 / -4,314   0         stopped (GRT-0116 in a fresh
                                            / +6.1                     global route)
13     route reads the saved guides         -51.7 / -11,277  0         16,049 markers
                                            / +9.1
14b    pin-access ring in the abstracts,    -112.7 / -55,788 20        749 markers (forced), WNS -97.6
       clk_sensor on the mux cell           / +0.8
15     north strip 16.2 um                  -105.3 / -10,482 6         5,320 markers after 8 passes,
                                            / +10.2                    stopped
=====  ===================================  ===============  ========  ===============================

Run 13's markers lay along the assembler's edges: the partitions' abstracts closed every used layer up to
0.023 um beyond the die, while the pins reach 0.042 um in, so no top wire could reach a pin without
touching the obstruction. The abstracts now leave a 0.1 um ring of M5 (north and south edges) and M4
(west and east) open. Run 14b's forced route ended with 749 markers, 717 of them among the egress
registers in the north strip. Its final stage left 142 markers and read WNS -451.5 ps with the shorts in
place, which is not a timing figure. The GDS merge put the four slices and the assembler into the top's
GDS. Run 15 routed far worse and the strip went back to 14.04 um.

Worst paths of run 14b at global route::

    g_egress[1].u_output.ready_q[0] -> eg_valid[1]                 -114.7
    u_slice0/cfg_rvalid -> u_config_router.response_data[6]         -112.4
    g_egress[3].u_output.in_ready (from u_assembler/eg_valid[3])   -108.6
    u_config_router.cfg_wdata -> u_slice0/cfg_wdata[12]             -105.4
    pb_data -> u_slice0/pb_data[39]                                 -100.6

Cause: the top's clock tree. The egress registers sit 519 um from the clock port with buffers only in
the channels, and take the clock 160 to 190 ps after the south strip's registers and the slices' taps.
Port budgets count from the registers' mean arrival, so the egress outputs and the far slices' lane
inputs move by that skew from run to run (run 13 -51.7 ps, run 14b -112.7 ps on the same floorplan).
The register-bus return from slice 0 to the south strip (about 400 um) misses by 56 to 112 ps.

``clk_sensor`` had been defined on the buffer in front of the assembler's pin, which left the
controller's flops out of the clock. It is now defined on the clock mux cell. In run 14a the controller's
first flop took ``clk_sensor`` 190 ps or more before the assembler's pin, so the two are not balanced.

Not done: a top layout without router markers, the top's timing on extracted wires, and its sign-off.
