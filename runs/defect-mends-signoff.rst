Sign-off of the defect mends
============================

``make signoff THREADS=14 CPUS=0-13 SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit
99352f3, on this machine, with nothing else running. The commit's RTL, constraints and flow are those of
9a23277, the last of the layout runs in ``runs/defect-mends-layout.rst``. The rebuild gave that run's
merge slice again, byte for byte in its final DEF, the assembler of run 47 (its RTL did not change), and
the top that the layout record describes. Flow figures at SS after each ECO: merge slice +7.27 ps,
assembler +4.53 ps, top -9.32 ps; hold at FF +8.21, +8.16 and +8.07 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / hold FF
     - Power
     - IR drop
     - Mutants (all / control)
     - RTL runs
   * - ``merge_slice``
     - SIGNOFF PASS, 27 passed
     - +7.64 / +5.70 ps
     - 151.2 mW
     - 0.88%
     - 27 of 30 / 18 of 20
     - 35.8 s
   * - ``assembler``
     - SIGNOFF PASS, 27 passed
     - +4.68 / +8.10 ps
     - 81.0 mW
     - 1.02%
     - 29 of 30 / 17 of 20
     - 39.2 s
   * - ``harderwijk``
     - SIGNOFF FAIL, 26 passed; drc and slack failed, ir open
     - -10.31 / +6.89 ps
     - 709.2 mW (the unit)
     - 5.81%, 6.16%, 42.3%, 35.0% ('tool:' rows)
     - 28 of 30 / 20 of 20
     - 43.0 s

The merge slice synthesizes to 76,850 cells (70,549 in release 1.0) and places 100,796. Its mutant
survivors are new but for ``own_plane_b``::

    note: survivor 5 (all): rtl/slice/loss_merge.sv:42: u_loss.last_grant[2] inverted in 'last_grant[(l + LANE_COUNT - step) % LANE_COUNT] && pending[l]', in the logic of u_loss.grant
    note: survivor 30 (all): rtl/slice/duplicate_filter.sv:723: u_filter.r_deadline_margin[15] stuck at 0 (Yosys's $sub, pin Y, bit 15 of 16)
    note: survivor 31 (all): rtl/slice/duplicate_filter.sv:388: u_filter.w_flow[0] stuck at 1 in 'w_flow == engine_base_flow', in the logic of u_filter.engine_base_pending (Yosys's $eq, pin A, bit 0 of 8)
    note: survivor 93 (control): rtl/slice/duplicate_filter.sv:96: u_filter.own_plane_b stuck at 1
    note: survivor 100 (control): rtl/slice/loss_merge.sv:75: u_loss.grant[2] stuck at 1 as the condition of 'end else if (grant[l] && i < DEPTH - 1) begin', in the logic of u_loss.queue_flow

Survivor 30 leaves the overdue deadline floor unused: no bench phase makes a copy wait for its grant
until its deadline has passed, which needs the cell buffer full. Survivor 31 weakens the void of a direct
E write's base compare when the filter writes the same flow in between. Survivors 5 and 100 change the
loss merge's order between lanes, which no phase measures. None has a test yet.

The assembler's sign-off measured its RTL runs at 39.2 s against the command's 40 s aim, 0.8 s from
it, after the new bench phases.

The top's lines that decided its verdict::

    FAIL  slack        44 of 45 items passed, 221 s
            fail setup/func/SS: -0.010313 ns (at least 0), pb_data[306] to u_slice2/pb_data[50]; 156 of 10507 endpoints miss, by 0.3868 ns in all
    OPEN  ir           0 of 4 items passed, 1312 s
            fail drop/VDD: 5.8063 % (at most 1.6), 40.6 mV at u_slice3 (234.009, 59.739) [open: tool: ...]
            fail drop/VDDA: 42.307 % (at most 1.6), 296 mV at u_assembler (233.688, 257.216) [open: tool: ...]
            fail drop/VSS: 6.1599 % (at most 1.6), 43.1 mV at u_slice3 (234.009, 59.766) [open: tool: ...]
            fail drop/VSSA: 35.026 % (at most 1.6), 245 mV at u_assembler (233.688, 259.616) [open: tool: ...]
    FAIL  drc          3 of 4 items passed, 2470 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (202.86, 222.79) in harderwijk, (202.86, 222.75) in harderwijk; stock blocks have none
    SIGNOFF FAIL harderwijk (not signed off): 26 passed; failed: drc, slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The setup miss is the one that the flow showed (-9.32 ps, ``runs/defect-mends-layout.rst``). The M5
spacing markers are in the top's own wiring near the assembler's north channel, where the router reported
none; they were not examined in this session. Both stand in ``signoff/pending`` now, with the four IR
items, which stay 'tool:' rows (the command sinks each partition's current at a few nodes and puts the
assembler's whole power on ``VDDA`` and ``VSSA``). The sign-off command timed the RTL runs at 43.0 s in the
top's run, against its 40 s aim; the bench check passed.

The top's mutant survivors are both in slice 3: bit 14 of ``~d_compare_rebased.slid`` stuck at 1 in
``arrivals_rebased`` and the loss merge's ``queue_count[l] - 2'(grant[l]) == 2'(i)`` stuck at 1. Neither
has a test yet.

Project checks in the same run: scan shift through all 16 chains at every level (the unit's longest chain
8,646 flops), the four-state run (448 cycles, no control output unknown), the sensor's keep-out at both
levels and the free M7 tracks (none of 26,319 M7 signal shapes on a free track) passed. The sensor rail read 0.377% on each of
``VDDA`` and ``VSSA`` in the assembler, and the top grid check (``make check-top-ir``) 1.487% on ``VDD``
and 1.484% on ``VSS``, with the sensor rails at 1.276% and 1.164% across both levels; both passed. Flat
timing failed in the functional mode at SS (setup -7.8 ps) and in the shift mode at FF (hold -0.29 ps on
``pb_data[50]`` to slice 0's lane register); every loaded driver is annotated and no endpoint is
unconstrained but the 80 chain heads. The run took 162 minutes and ended::

    signoff: summary
        pass  layout to final            1459 s
        pass  hand-off views              170 s
        pass  signoff of merge_slice     1648 s
        pass  signoff of assembler       2229 s
        FAIL  signoff of harderwijk      2479 s
        pass  project checks             1343 s
        FAIL  flat timing                  73 s
    signoff: FAIL, not signed off


The run recorded ``runs/signoff.csv``. The bench figures did not move. The merge slice's power rose from
148.6 to 151.2 mW and the unit's from 699.2 to 709.2 mW, and the merge slice's synthesized cells from
70,537 to 76,850.

