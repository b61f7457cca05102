First whole sign-off run of the merge slice
===========================================

The sign-off command ran every check on the merge slice's routed database of run 12 (the layout of commit
2873ac2, RTL and configuration of commit 9784c16), on two threads, in about 2 hours.

Result
------

Nineteen checks passed, among them placement, grid, routing, drc, lvs, crossings, equiv, rtl, electrical,
parasitics, corners, power (148.7 mW) and macros. It ended in SIGNOFF FAIL on these items::

    FAIL  slack      setup/func/SS: -0.007143 ns (at least 0), cfg_wdata[0] to u_registers.request_data[0]$_DFFE_PP_/D;
                     24 of 51329 endpoints miss, by 0.0868 ns in all
    FAIL  clocks     slew/func/TT: 70.585 ps (at most 60), u_scheduler.write_load[3]$_DFF_P_/CLK; 28 of 24487 pins over
    FAIL  bench      run/test=replays,seed=9: ... stream 0 flow 9 seq 1092 (RELEASE_LATE): payload byte 0 is 0xff, expected 0x83
    ERROR coverage, mutants   the same replays run does not pass with no mutant on
    FAIL  gatesim    BENCH ERROR 0: credit on plane 0 lane 3 while its link is low (low for 0 cycles);
                     plane 0 lane 0 returned a credit beyond 3
    FAIL  structure  unread_input: test_mode, time_now[11] to time_now[15]
    ERROR record     runs/signoff.csv has no row for merge_slice

Causes and fixes
----------------

============  ================================================================  ===============================
Item          Cause                                                             Fix
============  ================================================================  ===============================
slack         The flow judges setup with the slow and fast corners in one       open: an ECO stage on the
              session and read +0.4 ps; sign-off, one corner at a time, reads   routed database
              -7.1 ps on the register-bus inputs.
clocks        28 clock pins of the write scheduler see 70.6 ps of slew at the   open
              typical corner, against 60 ps.
bench and     The bench's late-store model freed a walk's entries too early,    bench fixed in commit 9fd34f2
the checks    and its replay check read the model instead of the design.
behind it
gatesim       From a random start the lane outputs are random until the core    the fabric model takes every
              reset reaches their flops, and the fabric model judged them in    link as low for the first 8
              cycle 0.                                                          cycles
structure     The slice does not use ``test_mode`` or the top five bits of the  listed under ``[[allow]]`` with
              time base.                                                        the reason
record        No figures have been recorded yet.                                open
============  ================================================================  ===============================
