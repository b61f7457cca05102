Top clock balance, reset copies and egress repeaters
====================================================

Runs 16 to 21 took the top from the layout of commit 738da78 (global route WNS -197.5 ps, overflow 1,720)
to a global route with 205 overflow and a forced detailed route with the new timing ECO stage. The
partitions were those of commit 2873ac2 throughout. Figures are the flow's own at the slow corner, in ps.
The overflow is the sum over the last congestion report of the global route stage, written after its
repair; before run 16 the flow read the table printed ahead of the repair, so the earlier figures are
not comparable.

Causes
------

Three causes stood behind most of the failing paths of commit 738da78, read with ``report_checks`` and
a count of the failing endpoints by start and end on the global-route database:

* One ``top_reset_n`` flop in the south-west corner reset every top register, the egress registers in
  the north strip too, through 13 slew buffers (-164 ps). Its repair was out of reach, so the repair of
  the whole stage took fewer steps (RSZ-9960), and weak drivers stayed on other paths, for example an
  ``SDFHx1`` register-bus copy driving 27 fF with a 418 ps edge.
* The tree builder balanced the partitions' clock pins against their models' range of insertion delays.
  The slices' registers took the clock 40 to 85 ps before the mean of the top's registers, from which
  every port budget between the levels counts, so each lane input missed by 60 to 90 ps.
* The egress buses run from the assembler over slices 1 and 0 on M7. The slices block every layer below,
  so the repair buffers of these nets were legalized wherever rows were free, 1,912 of them into the
  side strips beside the lane ports, up to 200 um off their line.

Runs
----

=====  ===================================================  =================  ===========  ========  ======
Run    Change                                               WNS / TNS          Hold         Overflow  Cells
=====  ===================================================  =================  ===========  ========  ======
16     reset stage copies, no removal check on the sensor   -83.5 / -24,142    -8.2         575       48,424
       reset, no setup repair into partition scan inputs
17     partition clock pins balanced on mean arrival        -163.1 / -24,423   -18.8        725       47,514
18     north strip 20.25 um, register-bus return registers  -121.3 / -17,298   +0.8         4,182     48,147
19     egress repeaters in the two channels, 5 ps hold      -180.8 / -2,881    +4.7         3,743     48,088
       margin
20     a third repeater row at the foot of the north        -427.8 / -68,471   -45.2        1,291     46,247
       strip, repeaters kept from repairs
21     two repeater rows, kept from repairs                 -116.2 / -11,741   +0.8         205       45,335
=====  ===================================================  =================  ===========  ========  ======

Run 17 balanced the pins at the clock stage, but at global route the top registers' mean arrival rose by
up to 50 ps, mostly in the north strip, so the global route stage now balances again. Run 18's taller
strip moved the overflow from the strip to the side strips beside slices 0 and 1 (x under 50 um and over
425 um), where the egress nets' repair buffers and the lane inputs' hold buffers stood. Run 19 cut the
failing endpoints from 953 in run 17 to 361, but the repairs added buffers between the repeaters and still put them
in the side strips. In run 20 the third row took the rows that the strip's clock buffers use: the top
registers' mean clock arrival was 869 ps against 729 to 803 ps in the other runs.

The global route stage's setup repair was taken back in runs 20 and 21 (RSZ-9930, "it cost hold slack"),
so their figures are those of the placement and the clock stage's repair. In run 21 a hold repair inside
the setup repair met 6,630 endpoints at up to -1,047 ps and the repair grew the area by 165% before it
was taken back. Why the hold picture there differs so much from the stage's own hold repair (+0.8 ps)
was not found.

Run 21 routed
-------------

Run 21 was routed with ``ROUTE_ANYWAY=1``, because its global route has overflow and misses the
-70 ps floor:

============================  ========  =======  =======================
Stage                         Setup     Hold     Router DRC markers
============================  ========  =======  =======================
detailed route and repair     -61.9     -21.0    974
ECO round 1 (setup, SS)       -16.1     -10.1    1,064
ECO round 2 (hold, FF)                  +8.1     953
ECO round 3 (setup, SS)       -15.9              1,220
ECO round 4 (hold, FF)                  +8.0
final                                            1,165
============================  ========  =======  =======================

The final markers lie in the north strip, most of them at its east and west ends (x over 400 um and
under 50 um): 485 end-of-line keep-outs, 313 shorts, 208 end-of-line spacings and 95 cut spacings, on
M2, M4 and M6. With the shorts in place the layout has no SPEF, and the final stage's timing on the
timer's own extraction (-851 ps at SS) is not a timing figure. The cause of the crowding at the strip's
ends was not found.

Run 22
------

Run 22 built the top again on the partitions of commit b1c3d3e (timing ECO, memory clock buffers, no cloned
gates), with the register-bus stages and the time copies' stages of commit 8407aa6 and without cloned clock
gates at the top (commit 976ef0a). Its global route read -226.4 ps (TNS -25,348), hold -8.8 ps, overflow
207; the ECO rounds -51.5, +8.1 (FF hold), -56.8 and +7.2 ps; the final layout keeps 2,727 router
markers, again in the north strip. The top's figures swing this much between runs, so run 22 does not show
whether the stages helped; its failing paths were not read.

First whole sign-off run of the top
-----------------------------------

The sign-off command ran every check on the final layout of run 21, with the partitions' layouts of
commit 2873ac2, from a clean checkout of commit b1c3d3e, on three threads. These items failed::

    FAIL  structure    drivers: 16 nets with drivers that can fight: scan_out[0], scan_out[10] ...
    FAIL  crossings    89 crossings with no [[crossing]] entry; reg_req to u_register_port.held_address[0]:
                       stage 1 of 2 must feed one flip-flop of its own clock and nothing else
    FAIL  lvs          2 cells differ between the GDS and the database: assembler, merge_slice
    FAIL  electrical   slew/func/SS: 8 pins over; worst u_slice0/test_mode 0.494 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.8083 ns, u_slice0/scan_out[1] to
                       u_register_port.reg_rdata[15]$_DFFE_PP_/SI; 600 of 17495 endpoints miss
    FAIL  routing      4 of 35 items passed; rules/Corner_Spacing/M4: 23 (VDD and _02875_ at 445.007 510.045 um ...)
    FAIL  ir           drop/VDD: 3.8697 % (at most 1.6); drop/VSS: 4.4633 %

and these passed: size, equiv, design, placement, rtl, grid, parasitics, corners, macros, power, bench
(15 of 15), coverage, exceptions, clocks, constrained, sdc and gatesim (22 of 22). The drivers came from a
net inside that bore each scan_out port's name; the final stage now renames it. The crossing entries are
now written by scheme. The partitions' GDS files had no earlier run with drc and lvs passing on them, which
the top's lvs needs. The slack figure rests on the router's shorts. Not read: why ``test_mode`` into the
slices has a slow edge, and the cause of the drop at the north strip's edge (the strip grew in
run 18; whether the top's grid reaches its new rows was not checked). After gatesim came::

    PASS  mutants      2 of 2 items passed
    FAIL  drc          2 of 10 items passed; gds/cells: assembler and merge_slice are not drawn as in their
                       library; rule/M4.S.2: 198 at (445.85, 515.29) and more; rule/M5.S.2: 16; rule/M3.S.6: 1
    FAIL  levels       merge_slice, assembler: no run of its own has judged this GDS
    PASS  goals
    ERROR record       runs/signoff.csv has no row for harderwijk
    SIGNOFF FAIL harderwijk (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs,
    slack, electrical, levels, record

The run took 80 minutes. Its drc markers stand where the router's do, at the north strip's east end.

Not done: a top layout without router markers, timing on its extracted wires, its hand-off views and
flat timing, which need a SPEF.
