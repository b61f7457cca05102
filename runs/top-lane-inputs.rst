Top: lane inputs and strap ends
===============================

The sign-off run of commit 99352f3 (``runs/defect-mends-signoff.rst``) left the top with two misses:
setup at SS on the plane B inputs into slices 2 and 3 (worst -10.31 ps, ``pb_data[306]`` to
``u_slice2/pb_data[50]``, 156 endpoints), and two M5.S.2 markers at (202.86, 222.79). Both were traced on
that run's databases and mended in the flow. The partitions' layouts did not change: their ECO stages ran
again with the new scripts and gave the same final DEF, so their views are the same but for the abstracts.

Spacing markers
---------------

The markers lie 23 nm below the assembler's south edge. The assembler's grid runs its M5 straps from
-0.023 um to 71.303 um (``build/assembler/final/assembler.def``, ``SHAPE STRIPE ( 194700 -23 )``), and the
abstract leaves a ring of 0.1 um along the north and south edges open on M5 for pin access. The top's router
saw no metal there and ended the test_mode net (net8585) on the strap's track 0.038 um from the strap's end.
The views stage now writes each strap end that reaches into the ring, out to the end, as an M5 or M4
obstruction: 252 ends in the assembler's abstract and 168 in the merge slice's.

A check by hand (a Python script over the final DEF and the assembler's abstract, not part of the project)
measured the vertical gap from every top M5 wire to every strap end over the same track. On the top of
99352f3 it found the one pair of the markers (0.038 um); on the new top it finds none under 0.040 um.

The top's stages after the floorplan did not run again at first, because their stamps listed only the
floorplan's DEF and not the partitions' views. Every stage of the top now stamps the partitions' abstracts
and timing models at every corner, and every stage of the assembler the sensor's views.

Lane input setup
----------------

The path of the miss was the port buffer, two hold buffers (15 ps each at SS) and the slice's pin. At FF the
same pin had 36 ps of hold, so the two buffers were not needed where the ECO times hold. They came from the
repairs ahead of the ECO, which time both corners in one session, on an earlier placement and clock trim;
why those stages saw a hold miss there was not traced.

Two changes went into the top's ECO:

1. Each setup round lists the endpoints under 12 ps of setup (with the ECO's port margins of 8 ps) and the
   hold buffers on them. The next hold round takes out each listed hold buffer whose removal leaves 24 ps of
   hold at FF, the ECO's 8 ps margin plus 16 ps for flat timing, which picks the port budgets' reference
   register among the partitions' registers too and read port hold 15.5 ps worse on 99352f3 (reference at
   310.8 ps against the top's 326.3 ps at FF). Tried by hand on round 1 of 99352f3, it took out 387 of the
   469 listed buffers and left ``u_slice2/pb_data[50]`` at 28.2 ps of hold.
2. The hold rounds keep their repair off the listed setup-bound paths whose hold is met, so that it mends
   only real hold misses there. On the first run with the new abstracts the last hold round sized the input
   buffer of ``u_slice0/pb_data[50]`` from BUFx2 SLVT to BUFx4 RVT for 0.6 ps of hold margin (7.41 to
   8.03 ps), which cost that pin 21 ps of setup, and the final stage read -9.22 ps.

With the new abstracts the routing changed, the clock trim took one delay buffer from slices 1 to 3 (two
before), and the rounds listed two hold buffers and took out none. The guard kept 518 paths (1,139 cells)
out of the hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold FF
     - Flat setup SS
     - Flat hold FF (func / shift)
   * - sign-off build of 99352f3
     - -9.32 (sign-off -10.31)
     - +8.07 (sign-off +6.89)
     - -7.8
     - +0.9 / -0.29
   * - new abstracts, hold removal, no guard
     - -9.22
     - +8.03
     -
     -
   * - new abstracts, hold removal and guard (8ff643a)
     - +8.82
     - +6.29
     - +3.3
     - -8.3 / -8.05

Flat hold
---------

Flat timing now misses hold at FF by 8.3 ps in the functional mode and 8.05 ps in shift, on
``pb_data[50]`` to ``u_slice0/g_lane[2].u_lane.beat_data[50]``. That slice pin has the narrowest window of
the unit: at the end of round 3 it had 12.1 ps of setup at SS and 7.4 ps of hold at FF in the top's own
timing, and flat timing reads its hold about 15.5 ps worse. Every ps of hold that a buffer or a smaller
cell adds at FF costs about 2 ps of setup at SS, so the top's cells cannot meet both. Inside the slice the
pin feeds the lane's beat register and its CRC register through one input buffer, and only the CRC branch
is setup-bound (38.9 ps at the slice's own sign-off constraints) while the beat branch has 119.8 ps. The
mend is in the slice: a hold requirement at its plane inputs that covers the clock variation between the
top's reference register and the slice's registers, so that the slice pads the beat branch on its own.
That needs a new slice layout and was not done here.

Sign-off of the new top
-----------------------

On the layouts of commit 8ff643a, ``signoff run signoff/harderwijk.toml --only
slack,clocks,electrical,parasitics,drc`` (10 threads, 54 minutes) passed slack, clocks, electrical and
parasitics, and drc but for the two pending rows, which it named as stale: nothing fails under the setup
row any more, and no M5.S.2 marker is left in the same 499 windows. Its figures: setup +2.39 ps at SS
(``pb_data[448]`` to ``u_slice3/pb_data[64]``, through the port buffer and a hold buffer), hold +3.27 ps at
FF (``pb_data[50]`` to ``u_slice0/pb_data[50]``, the guarded path). The sign-off command reads the lane
inputs about 6.5 ps worse than the flow's final stage (+8.82 ps), because it picks the port budgets'
reference register on its own extraction; the ECO's 8 ps port margin covers that. The other checks of the
top ran in the whole ``make signoff`` run of this round.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 178 s
   FAIL  slack        45 of 46 items passed, 179 s
           fail pending/setup/func/SS: nothing fails under the pending row harderwijk:slack:setup/func/SS: remove the row
   PASS  clocks       16 of 16 items passed, 960 s
   FAIL  drc          3 of 4 items passed, 3025 s
           fail pending/rule/M5.S.2: nothing fails under the pending row harderwijk:drc:rule/M5.S.2: remove the row
   figures: period_ns=0.709 setup_slack_ns=0.002391 hold_slack_ns=0.003265
