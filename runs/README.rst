====
Runs
====

Each row is one run of the flow that decided something. Figures are at the slow corner, in ps, from the
flow's own timing (placement estimates before routing). Setup uncertainty (21 ps) and 5% derates are in.
A record of each run stands beside this table. Runs 16 to 20 (marked †) ran on working trees whose
changes went into commits 1cf55da to cd6e35c, as the record of run 16 lists, and run 23 on a working tree
whose changes went into commit 94861f2. From run 16 on, the overflow is
the sum over the global route stage's last congestion report, after its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
   * - `trial-synthesis <trial-synthesis.rst>`_
     - 1d7b905
     - all
     - synthesis
     -
     -
     -
     -
     -
     - 443,189 (LANES = 4)
   * - `first-clock-tree <first-clock-tree.rst>`_
     - 3e91be5
     - merge_slice
     - clock tree and repair
     - -124
     - -22,548
     - +6.8
     -
     -
     - 59,366 synthesized
   * -
     - 3e91be5
     - assembler
     - clock tree and repair
     - -102
     - -13,717
     - +11.6
     -
     -
     - 69,917 synthesized
   * -
     - 3e91be5
     - harderwijk
     - clock tree and repair
     - -323
     - -4,451
     - +2.9
     -
     -
     - 11,074 synthesized
   * - `partition-routing <partition-routing.rst>`_
     - 1bb444d
     - merge_slice
     - final and views
     - +1.2
     - 0
     - +5.1
     - 0
     - 0
     - 81,641 synthesized
   * -
     - 1bb444d
     - assembler
     - final and views
     - +0.4
     - 0
     - +5.4
     - 0
     - 0
     - 69,901 synthesized
   * - `top-first-pass <top-first-pass.rst>`_
     - 1bb444d
     - harderwijk
     - global route
     - -537
     -
     - -105
     - 49,966
     -
     - 23,871 synthesized
   * - `top-routing <top-routing.rst>`_
     - 2873ac2
     - merge_slice
     - final and views
     - +0.4
     - 0
     - +5.5
     - 0
     - 0
     - 65,469 synthesized, 89,450 routed
   * -
     - 2873ac2
     - assembler
     - final and views
     - +0.3
     - 0
     - +7.4
     - 0
     - 0
     - 69,716 synthesized, 98,238 routed
   * -
     - 2873ac2
     - harderwijk
     - global route (run 13)
     - -51.7
     - -11,277
     - +9.1
     - 0
     -
     - 26,088 synthesized
   * -
     - 2873ac2
     - harderwijk
     - forced detailed route (run 14b)
     - -97.6
     - -30,496
     - -1.2
     - 20
     - 749
     - 53,008 routed
   * - `first-signoff-assembler <first-signoff-assembler.rst>`_
     - 26b7d13
     - assembler
     - whole sign-off run
     - +6.3
     -
     - +7.4
     - 0
     - 0
     - 69,892 synthesized
   * - `first-signoff-merge_slice <first-signoff-merge_slice.rst>`_
     - 9784c16
     - merge_slice
     - whole sign-off run
     - -7.1
     - -86.8
     - +2.4
     - 0
     - 0
     - 65,457 synthesized
   * - CI run (``make ci``)
     - 738da78
     - harderwijk
     - global route
     - -197.5
     - -77,336
     - -9.9
     - 1,720
     - 
     - 46,409 placed
   * - `top-clock-balance <top-clock-balance.rst>`_ (run 16)
     - †
     - harderwijk
     - global route
     - -83.5
     - -24,142
     - -8.2
     - 575
     -
     - 48,424 placed
   * - run 17
     - †
     - harderwijk
     - global route
     - -163.1
     - -24,423
     - -18.8
     - 725
     -
     - 47,514 placed
   * - run 18
     - †
     - harderwijk
     - global route
     - -121.3
     - -17,298
     - +0.8
     - 4,182
     -
     - 48,147 placed
   * - run 19
     - †
     - harderwijk
     - global route
     - -180.8
     - -2,881
     - +4.7
     - 3,743
     -
     - 48,088 placed
   * - run 20
     - †
     - harderwijk
     - global route
     - -427.8
     - -68,471
     - -45.2
     - 1,291
     -
     - 46,247 placed
   * - run 21
     - cd6e35c
     - harderwijk
     - global route
     - -116.2
     - -11,741
     - +0.8
     - 205
     -
     - 45,335 placed
   * - run 21
     - cd6e35c
     - harderwijk
     - forced detailed route, timing ECO, fill
     - -15.9 (ECO)
     - -2,109
     - +8.0 (FF)
     - 205
     - 1,165
     -
   * - run 22
     - 976ef0a
     - harderwijk
     - forced detailed route, timing ECO, fill
     - -56.8 (ECO)
     - -12,509
     - +7.2 (FF)
     - 207
     - 2,727
     - 49,648 placed
   * - `top-north-strip <top-north-strip.rst>`_ (run 23)
     - †
     - harderwijk
     - global route
     - -144.0
     - -4,951
     - +0.8
     - 0
     -
     - 46,788 placed
   * - run 26
     - 94861f2
     - harderwijk
     - detailed route, timing ECO, fill
     - -284.2 (global route)
     - -57,717
     - +0.8
     - 0
     - 0
     - 50,022 placed
   * - run 27
     - f0d767e
     - harderwijk
     - global route
     - -40.4
     - -6,722
     - +0.8
     - 0
     -
     - 48,933 placed
   * - run 27
     - f0d767e
     - harderwijk
     - detailed route, timing ECO, fill
     - -46.3 (ECO)
     - -7,657
     - +8.0 (FF)
     - 0
     - 0
     - 51,767 placed
   * - run 28
     - 24c75fd
     - harderwijk
     - global route
     - -296.9
     - -53,395
     - +0.8
     - 0
     -
     - 48,441 placed
   * - `top-clock-trunk <top-clock-trunk.rst>`_ (run 29)
     - 18e23f8
     - harderwijk
     - global route
     - -2.4
     - -2.4
     - +4.6
     - 0
     -
     - 48,142 placed
   * - run 29
     - 18e23f8
     - harderwijk
     - detailed route, timing ECO, fill
     - -23.0 (ECO)
     - -124.4
     - +8.1 (FF)
     - 0
     - 0
     - 50,199 placed
   * - run 30
     - 61e3627
     - harderwijk
     - global route
     - -6.9
     - -50.0
     - +5.9
     - 0
     -
     - 48,186 placed
   * - run 30
     - 61e3627
     - harderwijk
     - detailed route, timing ECO, fill
     - -27.5 (ECO)
     - -140.8
     - +8.1 (FF)
     - 0
     - 0
     - 50,967 placed
   * - `top-grid-and-register-bus <top-grid-and-register-bus.rst>`_ (run 31a)
     - d090252
     - harderwijk
     - global route
     - -47.1
     - 
     - 
     - 1,933
     - 
     - working tree of d090252

   * - run 31
     - 73a976f
     - harderwijk
     - global route
     - +2.8
     - 0.0
     - +4.8
     - 0
     - 
     - 45,705 placed

   * - run 31
     - 73a976f
     - harderwijk
     - detailed route, timing ECO, fill
     - -12.2 (ECO)
     - -30.9
     - +8.0 (FF)
     - 0
     - 0
     - 47,897 placed

   * - run 32
     - fcb531e
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.4 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 48,175 placed

   * - run 33
     - 1277b65
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.8 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 47,892 placed

   * - run 34
     - 87f7719
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.4 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 48,175 placed

   * - `top-port-skew-and-stitching <top-port-skew-and-stitching.rst>`_ (run 35)
     - aedd115
     - harderwijk
     - global route
     - +8.3
     - 0.0
     - +6.0
     - 0
     - 
     - 47,985 placed

   * - run 35
     - aedd115
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.2 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 48,829 placed

   * - run 36
     - working tree of aedd115, dropped
     - harderwijk
     - global route
     - +11.9
     - 0.0
     - +6.4
     - 0
     - 
     - 49,434 placed

   * - run 37
     - working tree of aaacfbd
     - harderwijk
     - global route
     - +7.9
     - 0.0
     - +6.8
     - 0
     - 
     - 48,775 placed

   * - run 38
     - working tree of aaacfbd
     - harderwijk
     - global route
     - +7.9
     - 0.0
     - +6.5
     - 0
     - 
     - 50,401 placed

   * - run 39
     - 63b5d2a
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.8 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 52,142 placed

   * - run 40
     - 5fc78f6
     - harderwijk
     - detailed route, timing ECO, fill
     - +5.8 (ECO)
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 52,142 placed

   * - `top-eco-margins <top-eco-margins.rst>`_ (run 41)
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - -70.5
     - -2,141.5
     - +8.0 (FF)
     - 0
     - 0
     - 

   * - run 42
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - -107.5
     - -3,762.1
     - +8.0 (FF)
     - 0
     - 0
     - 

   * - run 43
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - -262.6
     - -7,755.9
     - +7.8 (FF)
     - 0
     - 0
     - 

   * - run 44
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - -4.1
     - -9.4
     - +7.3 (FF)
     - 0
     - 0
     - 

   * - run 45
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - -5.7
     - -5.7
     - +8.0 (FF)
     - 0
     - 0
     - 

   * - run 46
     - working tree of c153680
     - harderwijk
     - timing ECO and fill on run 40's route
     - +3.7
     - 0.0
     - +8.0 (FF)
     - 0
     - 0
     - 

   * - `signoff-run-47 <signoff-run-47.rst>`_ (run 47)
     - c829622
     - merge_slice
     - detailed route, timing ECO, fill
     - +9.1 (global route), +3.9 (ECO)
     - 0.0
     - +8.3 (FF)
     - 0
     - 0
     - 95,588 placed

   * - run 47
     - c829622
     - assembler
     - detailed route, timing ECO, fill
     - -11.7 (global route), +4.5 (ECO)
     - 0.0
     - +8.2 (FF)
     - 0
     - 0
     - 97,974 placed

   * - run 47
     - c829622
     - harderwijk
     - detailed route, timing ECO, fill
     - +0.9 (global route), +5.0 (ECO)
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     - 51,772 placed

   * - `release-1.0 <release-1.0.rst>`_
     - a527357
     - all
     - every level to GDS again, the layouts of run 47 byte for byte; release runs
     - as run 47
     - 0.0
     - as run 47
     - 0
     - 0
     - as run 47
   * - `defect-mends-layout <defect-mends-layout.rst>`_
     - 9a23277
     - merge_slice, harderwijk
     - final (merge slice and top), after five earlier merge slice runs in the record
     - +7.27 (merge_slice), -9.32 (harderwijk)
     - 0.0, -173.9
     - +8.21, +8.07 (FF)
     - 0
     - 0
     - 106,921 (merge_slice after global route)
   * - `defect-mends-signoff <defect-mends-signoff.rst>`_
     - 99352f3
     - all
     - every level to GDS and signed off: merge slice and assembler SIGNOFF PASS, the top SIGNOFF FAIL
     - +7.64, +4.68, -10.31 (sign-off)
     - 0.0, 0.0, -386.8
     - +5.70, +8.10, +6.89 (FF)
     - 0
     - 0 (router); 2 M5.S.2 markers at the top (sign-off)
     - 76,850, 69,707, 27,748 synthesized
   * - `top-lane-inputs <top-lane-inputs.rst>`_
     - 8ff643a
     - harderwijk
     - final, and sign-off of slack, clocks, electrical, parasitics and drc
     - +8.82 (flow), +2.39 (sign-off)
     - 0.0
     - +6.29 (flow), +3.27 (sign-off)
     - 0
     - 0 (router); no M5.S.2 marker (sign-off)
     - 27,748 synthesized
   * - `lane-inputs-signoff <lane-inputs-signoff.rst>`_
     - dae7d9f
     - all
     - every level to GDS and signed off: merge slice and assembler SIGNOFF PASS, the top SIGNOFF OPEN on
       its four IR 'tool:' rows
     - +7.64, +4.68, +2.39 (sign-off)
     - 0.0, 0.0, 0.0
     - +5.70, +8.10, +3.27 (FF)
     - 0
     - 0 (router and sign-off)
     - 76,850, 69,707, 27,748 synthesized
   * - `slide-late-store-layout <slide-late-store-layout.rst>`_
     - 1cfbb3d
     - merge_slice, harderwijk
     - final (merge slice and top), after four other merge slice runs in the record
     - -11.31 (merge_slice), +4.07 (harderwijk)
     - -11.5 (merge_slice ECO), 0.0
     - +8.30, +8.14 (FF)
     - 0
     - 0
     - 107,301 (merge_slice after the ECO)
   * - `slide-late-store-signoff <slide-late-store-signoff.rst>`_
     - 8fb7751
     - all
     - every level to GDS and signed off: merge slice SIGNOFF OPEN on its slew row, assembler SIGNOFF
       PASS, the top SIGNOFF FAIL on the merge slice's minimum period, with ir open on its 'tool:' rows
     - +2.83, +4.68, +10.32 (sign-off); -11.31 (merge slice flow and flat timing)
     - -11.5 (merge slice flow), 0.0, 0.0
     - +6.72, +8.10, +7.02 (FF)
     - 0
     - 0 (router and sign-off)
     - 76,581, 69,707, 27,753 synthesized
   * - `walks-in-a-row-layout <walks-in-a-row-layout.rst>`_
     - caa2ec3
     - merge_slice, harderwijk
     - final (merge slice and top), after six other merge slice runs in the record; sign-off slack and
       electrical of both
     - +6.85 (merge_slice), +5.27 (harderwijk); +5.84 and +7.66 (sign-off)
     - 0.0, 0.0
     - +8.57, +8.02 (FF)
     - 0
     - 0 (router)
     - 76,254 (merge_slice synthesized)
   * - `walks-in-a-row-signoff <walks-in-a-row-signoff.rst>`_
     - 3710d41
     - all
     - every level to GDS and signed off: merge slice and assembler SIGNOFF PASS, the top SIGNOFF OPEN on
       its four IR 'tool:' rows; flat timing misses on two of the top's egress ports
     - +5.84, +4.68, +7.66 (sign-off); -1.96 (flat, func SS)
     - 0.0, 0.0, 0.0
     - +7.89, +8.10, +6.78 (FF); -0.07 (flat, shift FF)
     - 0
     - 0 (router and sign-off)
     - 76,242, 69,707, 27,748 synthesized
   * - `egress-flat-timing <egress-flat-timing.rst>`_
     - 6334b59
     - harderwijk
     - timing ECO and final on the layouts of 3710d41's RTL, flat timing, and sign-off of the top's slack and
       electrical
     - +4.53 (flow), +6.19 (sign-off); +4.53 (flat, func SS)
     - 0.0
     - +8.02 (flow), +6.79 (sign-off); +8.02 (flat, FF)
     - 0
     - 0 (router)
     - 27,748 synthesized
   * - `long-runs-layout <long-runs-layout.rst>`_
     - 1461947, 0cee92a
     - merge_slice
     - final, after seven other layouts of the jump RTL in the record
     - +4.98
     - 0.0
     - +8.02 (FF)
     - 0
     - 0 (router)
     - 76,388 synthesized
   * - `top-chain-and-taps <top-chain-and-taps.rst>`_
     - ca081cd, 95ca406
     - harderwijk
     - global route refused at ca081cd (overflow 2); final, flat timing and sign-off slack at 95ca406, after
       two other ECO runs in the record
     - +9.18 (flow), +0.03 (sign-off); -5.54 (flat, func SS)
     - 0.0
     - +8.00 (flow), +7.52 (sign-off); +1.73 (flat, shift FF)
     - 0
     - 0 (router)
     - 27,748 synthesized
   * - `top-chain-and-taps-signoff <top-chain-and-taps-signoff.rst>`_
     - 95ca406
     - all
     - every level to GDS and signed off: merge slice and assembler SIGNOFF PASS, the top SIGNOFF FAIL on 32
       drc markers inside slice 3's outline with its four IR 'tool:' rows open; flat timing misses setup on
       lane inputs
     - +6.87, +4.68, +0.03 (sign-off); -5.54 (flat, func SS)
     - 0.0, 0.0, 0.0
     - +6.67, +8.10, +7.52 (FF); +1.73 (flat, shift FF)
     - 0
     - 0 (router); 32 (sign-off deck, top)
     - 76,376, 69,707, 27,748 synthesized
